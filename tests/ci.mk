# Landing checks

# Threads and jobs
# The flow in CI is mostly single-threaded synthesis and timing repair, so four threads are enough for it, and
# the sign-off runs and the own checks take the rest of six cores.
CI_FLOW_THREADS ?= 4
CI_JOBS ?= 6

.PHONY: ci ci-parts ci-signoff ci-signoff-release ci-flow ci-synth ci-placed early

# Run every part side by side, and keep going past a failure so that one run shows them all
ci:
	@if $(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-parts; then echo "ci: every landing check passed"; \
	else echo "ci: a landing check failed"; exit 1; fi

ci-parts: docs-check ci-signoff ci-signoff-release ci-release-flow own-checks-faults

# Release 1.0's sources and bench; its RTL is frozen, so its coverage and mutants stand as release 1.0 left them
ci-signoff:
	signoff run signoff/rxe.toml --only lock,design,bench -j $(SIGNOFF_THREADS) --out build/signoff/ci

# Release 1.1's patched sources, bench, coverage and mutants
ci-signoff-release: release-src
	signoff run $(RELEASE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) \
	  --out build/signoff/ci-release

# Synthesis alone, then the flow through scan stitching and its checks
ci-flow:
	@$(MAKE) --no-print-directory ci-synth FLOW_THREADS=$(CI_FLOW_THREADS)
	@$(MAKE) --no-print-directory ci-placed FLOW_THREADS=$(CI_FLOW_THREADS)

# Build the netlist in a serial make
# The ORFS rule for the netlist and its SDC names two targets without grouping them, so under a job server ORFS
# runs the whole synthesis once for each.
ci-synth:
	@$(MAKE) --no-print-directory -j1 synth

ci-placed: ci-place early floorplan-check floorplan-check-bad

# Constraints and taps of the placed design
EARLY_CONFIG ?= signoff/rxe.toml
early: $(FLOW_BUILD)/3_3_scan_stitch.odb
	signoff run $(EARLY_CONFIG) --early $(FLOW_BUILD)/3_3_scan_stitch.odb -j $(SIGNOFF_THREADS) --out build/signoff/early
