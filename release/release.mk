# Release 1.1: release 1.0's sources with the SNOOP_DATA counter and the repairs, laid out by a run of the flow

# The sign-off configuration reads the patched copy from build/release, so the folder is fixed
RELEASE_BUILD := $(RXE_ROOT)/build/release
RELEASE_SRC = $(RELEASE_BUILD)/src
RELEASE_FLOW = $(RELEASE_BUILD)/flow
RELEASE_CONFIG = signoff/rxe_1_1.toml
RELEASE_PATCHES = $(RXE_ROOT)/eco/rtl.patch $(RXE_ROOT)/eco/tb.patch $(RXE_ROOT)/release/rtl.patch \
  $(RXE_ROOT)/release/tb.patch

.PHONY: release-src release-gds release-signoff-run release-own-checks release-views release-views-check \
  release-layout-image ci-release-flow pins-table pins-check pins-check-bad

# Patched copy of release 1.0's RTL, bench and design file
# The copy is written again whenever the frozen sources or a patch change.
release-src: $(RELEASE_SRC)/design.json
$(eval $(call stamp_rule,release_src,$(RXE_ROOT)/design.json $(sort $(wildcard $(RXE_ROOT)/rtl/*.sv \
  $(RXE_ROOT)/tb/*.sv)) $(RELEASE_PATCHES)))
$(RELEASE_SRC)/design.json: $(call stamp,release_src)
	rm -rf $(RELEASE_SRC)
	mkdir -p $(RELEASE_SRC)
	cp -r $(RXE_ROOT)/rtl $(RXE_ROOT)/tb $(RXE_ROOT)/design.json $(RELEASE_SRC)/
	for patch in $(RELEASE_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(RELEASE_SRC) < $$patch || exit 1; done
	sed -e 's|"rtl/|"build/release/src/rtl/|' -e 's|"tb/|"build/release/src/tb/|' $(RELEASE_SRC)/design.json \
	  > $(RELEASE_SRC)/design.json.partial
	mv $(RELEASE_SRC)/design.json.partial $@
	@echo "release: wrote the patched copy in $(RELEASE_SRC)"

# Release 1.0's flow on the patched copy, in a folder of its own
# The file list is read once the copy exists.
RELEASE_MAKE = $(MAKE) --no-print-directory -f $(RXE_ROOT)/Makefile FLOW_BUILD=$(RELEASE_FLOW) \
  VERILOG_FILES="$$(ls $(RELEASE_SRC)/rtl/*.sv | sort | tr '\n' ' ')" EARLY_CONFIG=$(RELEASE_CONFIG)

release-gds: release-src
	$(RELEASE_MAKE) $(RELEASE_FLOW)/6_final.gds

# Outline and pins of release 1.0, which release 1.1 keeps so that its abstract takes the same place
# The table is written from release 1.0's grid stage, which adds the supply pins, and no later stage moves a pin.
RELEASE_PINS = $(RXE_ROOT)/tests/cases/pins/release_1_0.txt
PINS_ODB ?= $(FLOW_BUILD)/6_final.odb

pins-table: $(FLOW_BUILD)/2_5_pdn.odb
	@mkdir -p $(dir $(RELEASE_PINS))
	openroad -python -no_init -exit $(RXE_ROOT)/scripts/pin_table.py --odb $< --output $(RELEASE_PINS)

pins-check: $(PINS_ODB)
	openroad -python -no_init -exit $(RXE_ROOT)/scripts/pin_table.py --odb $(PINS_ODB) --against $(RELEASE_PINS)

# Show the check failing on a table with one pin moved by 1 um
pins-check-bad: $(PINS_ODB)
	awk '!moved && /^pin / { $$5 += 1000; $$7 += 1000; moved = 1 } { print }' $(RELEASE_PINS) > $(FLOW_BUILD)/pins_bad.txt
	@if openroad -python -no_init -exit $(RXE_ROOT)/scripts/pin_table.py --odb $(PINS_ODB) \
	  --against $(FLOW_BUILD)/pins_bad.txt; then echo "pins: the check passed a moved pin"; exit 1; \
	else echo "pins: the check failed on the moved pin, as it must"; fi

# From a clean checkout: the flow to GDS, then the sign-off run, the own checks and the views side by side.
# Each runs whatever the others give, and any one failing fails the target.
signoff: release-src
	$(RELEASE_MAKE) $(RELEASE_FLOW)/6_final.gds power-sources-check pins-check
	$(MAKE) --no-print-directory -k -j 3 --output-sync=target release-signoff-run release-own-checks \
	  release-views-check

release-signoff-run:
	signoff run $(RELEASE_CONFIG) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# The own checks run in a make of tests/own.mk alone, whose checks start makes of their own
release-own-checks: release-src
	$(MAKE) --no-print-directory -f $(RXE_ROOT)/tests/own.mk SHELL=/bin/bash OWN_FLOW=$(RELEASE_FLOW) \
	  OWN_BUILD=$(RELEASE_BUILD)/own_checks OWN_RTL=$(RELEASE_SRC)/rtl own-checks

release-views: release-src
	$(RELEASE_MAKE) views

release-views-check: release-src
	$(RELEASE_MAKE) views-check

release-layout-image: release-src
	$(RELEASE_MAKE) layout-image

# CI: synthesis alone, then the flow through scan stitching and its checks
ci-release-flow: release-src
	@$(RELEASE_MAKE) ci-synth FLOW_THREADS=$(CI_FLOW_THREADS)
	@$(RELEASE_MAKE) ci-placed FLOW_THREADS=$(CI_FLOW_THREADS)
	@$(RELEASE_MAKE) pins-check pins-check-bad PINS_ODB=$(RELEASE_FLOW)/3_3_scan_stitch.odb
