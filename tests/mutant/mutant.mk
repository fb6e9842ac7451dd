# Proofs of the surviving mutants

MUTANT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MUTANT_BUILD ?= $(MUTANT_ROOT)/build/mutant
MUTANT_JOBS ?= 4
MUTANT_PROVE = python3 $(MUTANT_ROOT)/tests/mutant/prove_mutant.py --jobs $(MUTANT_JOBS)
MUTANT_PROVE_SYNC = python3 $(MUTANT_ROOT)/tests/mutant/prove_sync.py --rtl $(RELEASE_SRC)/rtl

.PHONY: mutant-proof mutant-proof-bad mutant-proof-sync mutant-proof-sync-bad

# Prove the surviving reset-term mutant equal to the RTL wherever an output carries meaning
mutant-proof:
	@mkdir -p $(MUTANT_BUILD)
	@set -o pipefail; $(MUTANT_PROVE) reset-term --work $(MUTANT_BUILD)/reset-term | tee $(MUTANT_BUILD)/reset-term.log

# Run the proof on a mutant that data responses show, which must fail with a counterexample
mutant-proof-bad:
	@mkdir -p $(MUTANT_BUILD)
	@output=$$($(MUTANT_PROVE) enable-zero --work $(MUTANT_BUILD)/enable-zero 2>&1); status=$$?; \
	echo "$$output" | tee $(MUTANT_BUILD)/enable-zero.log | tail -8; \
	if [ $$status -eq 0 ]; then echo "mutant-proof-bad: the proof passed a mutant that changes sr_mask"; exit 1; fi; \
	echo "$$output" | grep -q "^FAIL mutant_proof: enable-zero: the outputs differ" || \
	  { echo "mutant-proof-bad: the proof failed without a counterexample"; exit 1; }; \
	echo "mutant-proof-bad: the bad input fails as it must"

# Prove survivor 100 of release 1.1, the request synchronizer reset to 1, equal to the RTL at every output
mutant-proof-sync: release-src
	@mkdir -p $(MUTANT_BUILD)
	@set -o pipefail; $(MUTANT_PROVE_SYNC) --work $(MUTANT_BUILD)/request-reset | tee $(MUTANT_BUILD)/request-reset.log

# Run that proof with reg_clk as fast as clk, which must fail with a counterexample
mutant-proof-sync-bad: release-src
	@mkdir -p $(MUTANT_BUILD)
	@$(MUTANT_PROVE_SYNC) --reg-clk-spacing 1 --work $(MUTANT_BUILD)/request-reset-fast 2>&1 | \
	  tee $(MUTANT_BUILD)/request-reset-fast.log; status=$${PIPESTATUS[0]}; \
	if [ $$status -eq 0 ]; then echo "mutant-proof-sync-bad: the proof passed with reg_clk as fast as clk"; exit 1; fi; \
	grep -q "^FAIL mutant_proof: request-reset: the outputs differ" $(MUTANT_BUILD)/request-reset-fast.log || \
	  { echo "mutant-proof-sync-bad: the proof failed without a counterexample"; exit 1; }; \
	echo "mutant-proof-sync-bad: the bad input fails as it must"
