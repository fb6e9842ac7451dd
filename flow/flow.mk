# Salmonberry-RXE physical-design flow

RXE_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(RXE_ROOT)/build/flow
FLOW_PLATFORM = $(FLOW_BUILD)/platform/asap7
FLOW_THREADS ?= 8
POT_ENTRIES ?= 32
VERILOG_FILES ?= $(sort $(wildcard $(RXE_ROOT)/rtl/*.sv))
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/rxe/base

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(RXE_ROOT)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD)/orfs RXE_ROOT=$(RXE_ROOT) FLOW_BUILD=$(FLOW_BUILD) NUM_CORES=$(FLOW_THREADS) \
  POT_ENTRIES=$(POT_ENTRIES) VERILOG_FILES="$(VERILOG_FILES)"

# Variables that the openroad stages take from the ORFS settings
FLOW_SETTINGS = TECH_LEF SC_LEF ADDITIONAL_LEFS SLOW_LIB_FILES FAST_LIB_FILES DONT_USE_CELLS PLATFORM_TCL \
  SET_RC_TCL MAKE_TRACKS PLACE_SITE HOLD_CELLS TAP_CELL_NAME TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT MIN_ROUTING_LAYER \
  MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER CORNER CORNERS ASAP7_USE_VT DESIGN_NAME

FLOW_COMMON = $(RXE_ROOT)/flow/common.tcl $(FLOW_BUILD)/settings.tcl

# Run one openroad stage: flow/NAME.tcl with its log in logs/NAME.log
define flow_stage
	@mkdir -p $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports
	@echo "flow: $(1) started"
	@cd $(FLOW_BUILD) && start=$$(date +%s) && \
	  ( FLOW_BUILD=$(FLOW_BUILD) RXE_ROOT=$(RXE_ROOT) openroad -no_init -threads $(FLOW_THREADS) -exit \
	    $(RXE_ROOT)/flow/$(1).tcl; echo $$? > logs/$(1).status ) 2>&1 | tee logs/$(1).log | grep --line-buffered '^flow:' ; \
	  status=$$(cat logs/$(1).status); \
	  echo "flow: $(1) took $$(( $$(date +%s) - start )) s, exit $$status"; \
	  if [ "$$status" != 0 ]; then tail -20 logs/$(1).log; exit 1; fi
endef

.PHONY: tech7 synth floorplan place ci-place floorplan-check floorplan-check-bad flow-ir flow-image clean-flow

# Seven-layer platform
tech7: $(FLOW_PLATFORM)/tech7.txt
$(FLOW_PLATFORM)/tech7.txt: $(RXE_ROOT)/scripts/make_tech7.py
	python3 $(RXE_ROOT)/scripts/make_tech7.py $(FLOW_PLATFORM)

$(FLOW_BUILD)/settings.tcl: $(RXE_ROOT)/flow/config.mk $(FLOW_PLATFORM)/tech7.txt
	@mkdir -p $(FLOW_BUILD)
	$(ORFS) -s $(addprefix print-,$(FLOW_SETTINGS)) | \
	  sed -n 's/^\([A-Z0-9_]*\): *\(.*\)$$/set flow(\1) [list \2]/p' > $@.partial
	@test $$(wc -l < $@.partial) -eq $(words $(FLOW_SETTINGS)) || (echo "flow: settings incomplete"; exit 1)
	mv $@.partial $@

# Synthesis in ORFS
synth: $(FLOW_BUILD)/1_synth.v
$(FLOW_BUILD)/1_synth.v: $(FLOW_PLATFORM)/tech7.txt $(RXE_ROOT)/flow/config.mk $(VERILOG_FILES)
	@test -n "$(VERILOG_FILES)" || (echo "flow: no RTL in rtl/"; exit 1)
	@echo "flow: synthesis started"
	@start=$$(date +%s) && $(ORFS) synth && echo "flow: synthesis took $$(( $$(date +%s) - start )) s"
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(FLOW_BUILD)/orfs/reports/asap7/rxe/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt
	@grep -i "chip area\|cells$$" $(FLOW_BUILD)/1_synth_stat.txt | tail -3

# Scan swap, outline, macros, pins and taps, grid
$(FLOW_BUILD)/2_1_scan.odb: $(FLOW_BUILD)/1_synth.v $(RXE_ROOT)/flow/2_1_scan.tcl $(FLOW_COMMON)
	$(call flow_stage,2_1_scan)
$(FLOW_BUILD)/2_2_floorplan.odb: $(FLOW_BUILD)/2_1_scan.odb $(RXE_ROOT)/flow/2_2_floorplan.tcl $(FLOW_COMMON)
	$(call flow_stage,2_2_floorplan)
$(FLOW_BUILD)/2_3_macros.odb: $(FLOW_BUILD)/2_2_floorplan.odb $(RXE_ROOT)/flow/2_3_macros.tcl $(FLOW_COMMON)
	$(call flow_stage,2_3_macros)
$(FLOW_BUILD)/2_4_pins.odb: $(FLOW_BUILD)/2_3_macros.odb $(RXE_ROOT)/flow/2_4_pins.tcl $(FLOW_COMMON)
	$(call flow_stage,2_4_pins)
$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_BUILD)/2_4_pins.odb $(RXE_ROOT)/flow/2_5_pdn.tcl $(FLOW_COMMON)
	$(call flow_stage,2_5_pdn)
floorplan: $(FLOW_BUILD)/2_5_pdn.odb

# Global placement, repair, detailed placement
$(FLOW_BUILD)/3_3_place_gp.odb: $(FLOW_BUILD)/2_5_pdn.odb $(RXE_ROOT)/flow/3_3_place_gp.tcl $(FLOW_COMMON) \
  $(RXE_ROOT)/constraints/rxe_func.sdc
	$(call flow_stage,3_3_place_gp)
$(FLOW_BUILD)/3_4_place_resized.odb: $(FLOW_BUILD)/3_3_place_gp.odb $(RXE_ROOT)/flow/3_4_place_resized.tcl $(FLOW_COMMON)
	$(call flow_stage,3_4_place_resized)
$(FLOW_BUILD)/3_5_place_dp.odb: $(FLOW_BUILD)/3_4_place_resized.odb $(RXE_ROOT)/flow/3_5_place_dp.tcl $(FLOW_COMMON)
	$(call flow_stage,3_5_place_dp)
place: $(FLOW_BUILD)/3_5_place_dp.odb

# CI: through global placement, then the setup, supply and macro checks
ci-place: $(FLOW_BUILD)/3_3_place_gp.odb
	$(call flow_stage,ci_checks)

# Floorplan and scan targets
floorplan-check: $(FLOW_BUILD)/3_3_place_gp.odb
	openroad -python -no_init -exit $(RXE_ROOT)/scripts/check_floorplan.py --settings $(FLOW_BUILD)/settings.tcl \
	  --start $(FLOW_BUILD)/2_4_pins.odb --placed $(FLOW_BUILD)/3_3_place_gp.odb

# Show the check failing on a floorplan that breaks its targets
floorplan-check-bad: $(FLOW_BUILD)/settings.tcl
	@if openroad -python -no_init -exit $(RXE_ROOT)/scripts/check_floorplan.py --settings $(FLOW_BUILD)/settings.tcl \
	  --start $(RXE_ROOT)/tests/cases/floorplan_bad.def --placed $(RXE_ROOT)/tests/cases/floorplan_bad.def; then \
	  echo "flow: the floorplan check passed a bad floorplan"; exit 1; \
	else echo "flow: the floorplan check failed on the bad floorplan, as it must"; fi

# Static IR drop estimate on the placed design
flow-ir: $(FLOW_BUILD)/3_5_place_dp.odb
	$(call flow_stage,ir)
	@grep -h "Worstcase IR drop\|Percentage drop" $(FLOW_BUILD)/logs/ir.log

# Layout picture of the placed design
flow-image: $(FLOW_BUILD)/3_5_place_dp.odb
	$$PYTHON_EXE $(RXE_ROOT)/scripts/layout_image.py --settings $(FLOW_BUILD)/settings.tcl \
	  --def $(FLOW_BUILD)/3_5_place_dp.def --output $(FLOW_BUILD)/reports/place.png

clean-flow:
	rm -rf $(FLOW_BUILD)
