# Salmonberry-RXE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF_THREADS ?= 4

.PHONY: help ci ci-signoff ci-flow early docs-check

help:
	@echo "make ci          landing checks: lock, design, bench and mutants; flow to global placement with its checks;"
	@echo "                 early sign-off on the placed database; floorplan and scan check; own checks on bad inputs"
	@echo "make place       flow through detailed placement"
	@echo "make model       protocol models (outside CI)"
	@echo "make own-checks  the project's own checks on the final layout"

include model/model.mk
include flow/flow.mk
include tests/own.mk

# Sources, bench and mutants
ci-signoff:
	signoff run signoff/rxe.toml --only lock,design,bench,mutants -j $(SIGNOFF_THREADS) --out build/signoff/ci

# Constraints and taps of the placed design
early: ci-place
	signoff run signoff/rxe.toml --early $(FLOW_BUILD)/3_3_place_gp.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

# Documents parse
docs-check:
	@for file in doc/plan.rst doc/interface.rst doc/design_review.rst doc/protocol_model.rst; do \
	  python3 -m docutils --halt=warning $$file > /dev/null || exit 1; echo "docs: $$file parses"; done

ci-flow: ci-place early floorplan-check floorplan-check-bad

# The sign-off runs and the flow go side by side
ci: docs-check
	$(MAKE) --no-print-directory -j 2 ci-signoff ci-flow
	$(MAKE) --no-print-directory own-checks-faults
	@echo "ci: every landing check passed"
