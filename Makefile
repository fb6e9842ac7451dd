# Salmonberry-RXE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF_THREADS ?= 4
# Flags for the full sign-off run, such as --record to write its figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: help ci ci-signoff ci-flow early docs-check signoff signoff-1.0 signoff-run power-sources \
  power-sources-check

help:
	@echo "make ci          landing checks, side by side: lock, design and bench of release 1.0; lock, design, bench,"
	@echo "                 coverage and mutants of release 1.1; release 1.1's flow to global placement with its checks;"
	@echo "                 early sign-off on the placed database; floorplan and scan check; docs; own checks on bad inputs"
	@echo "make place       release 1.0's flow through detailed placement"
	@echo "make signoff     release 1.1 to GDS, its sign-off run, the project's own checks and the hand-off views"
	@echo "make signoff-1.0 the same for release 1.0"
	@echo "make release-gds release 1.1's flow to GDS"
	@echo "make model       protocol models (outside CI)"
	@echo "make own-checks  the project's own checks on the final layout"
	@echo "make mutant-proof  equivalence proof of the surviving mutant of the snoop buffer gate (about 30 minutes)"
	@echo "make mutant-proof-sync[-bad]  equivalence proof of release 1.1's surviving request synchronizer mutant, or its bad input"
	@echo "make views       hand-off views from the final layout (GDS, LEF, Liberty and SPEF per corner, netlists, SDC)"

include model/model.mk
include flow/flow.mk
include release/release.mk
include tests/own.mk
include tests/ci.mk
include tests/mutant/mutant.mk

# Supply feed points from the final layout's straps
power-sources: $(FLOW_BUILD)/6_final.odb
	openroad -python -no_init -exit scripts/power_sources.py --odb $(FLOW_BUILD)/6_final.odb \
	  --output signoff/rxe.power.toml

# The committed feed points must lie on this layout's straps
power-sources-check: $(FLOW_BUILD)/6_final.odb
	openroad -python -no_init -exit scripts/power_sources.py --odb $(FLOW_BUILD)/6_final.odb \
	  --output $(FLOW_BUILD)/rxe.power.toml
	@if diff -q signoff/rxe.power.toml $(FLOW_BUILD)/rxe.power.toml; then echo "power: feed points agree"; \
	else echo "power: the straps moved; run make power-sources and commit signoff/rxe.power.toml"; exit 1; fi

# Release 1.0: the full sign-off run, the project's own checks and the hand-off views side by side
signoff-1.0: $(FLOW_BUILD)/6_final.gds power-sources-check
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target signoff-run own-checks views-check

signoff-run:
	signoff run signoff/rxe.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# Documents parse
docs-check:
	@for file in doc/plan.rst doc/interface.rst doc/integration.rst doc/design_review.rst doc/protocol_model.rst doc/release.rst; do \
	  python3 -m docutils --halt=warning $$file > /dev/null || exit 1; echo "docs: $$file parses"; done
