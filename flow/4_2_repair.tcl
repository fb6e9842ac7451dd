# Timing repair on the clock tree

source $::env(RXE_ROOT)/flow/common.tcl
set flow_corners {slow typical fast}
set ::clock_tree_built 1
load_stage 4_1_scan_reorder
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports
estimate_parasitics -placement

# Read the constraints again on the estimated wires, so that the port budgets are timed from the register that
# the SDC picks on them (at_mean_arrival), as in the ECO stage
read_sdc $sdc_file
set_propagated_clock [all_clocks]
progress "budgets on the tree: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

# Repair slew and capacitance on the nets that the tree moved, the scan enable's included
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design
set_case_analysis 0 $test_pins
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin 5 -repair_tns 20 -max_iterations 400 -verbose
estimate_parasitics -placement
progress "after setup repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

# Repair hold at both corners with the delay cells freed, shift paths included
# scan_en and test_mode are freed so that the stitched scan paths, which carry no logic, get their hold
# buffers. Their setup is timed here at the functional period, which is only stricter than shift's.
set hold_before [llength [$block getInsts]]
unset_dont_use $flow(HOLD_CELLS)
unset_case_analysis $test_pins
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 40 -verbose
set_case_analysis 0 $test_pins
set_dont_use $flow(HOLD_CELLS)
estimate_parasitics -placement
progress "hold repair added [expr {[llength [$block getInsts]] - $hold_before}] cells"
progress "after hold repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Count the delay buffers in front of each SRAM input
set sram_hold_buffers 0
set sram_inputs 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL" || [[$term getMTerm] getName] in {clk rclk wclk}} {
      continue
    }
    incr sram_inputs
    set net [$term getNet]
    while {1} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match hold* [$driver getName]]} {
        break
      }
      incr sram_hold_buffers
      set net [[$driver findITerm A] getNet]
    }
  }
}
progress "SRAM inputs: $sram_inputs pins, $sram_hold_buffers hold buffers in front of them"

# Legalize and save
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end > $reports/repair_setup_end.rpt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $reports/repair_setup_clk.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end > $reports/repair_hold_end.rpt
report_clock_skew > $reports/repair_skew.rpt
report_design_area
progress "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

save_stage 4_2_repair
