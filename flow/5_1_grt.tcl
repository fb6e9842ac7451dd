# Global route, antennas and repair on routed wires

source $::env(RXE_ROOT)/flow/common.tcl
set flow_corners {slow typical fast}
set ::clock_tree_built 1
load_stage 4_2_repair
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set reports $build/reports

# Keep a quarter of the tracks on M2 to M4 for pin access, and a tenth above. The overflow of the placement
# estimates lay on M6 over the west bank macros, whose buses cross back over them, while M7 stayed under 10%
# used and no pin is reached above M4.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-$flow(MAX_ROUTING_LAYER) 0.10

# Route the clock nets on M5 to M7, as the flow settings give
set_routing_layers -signal $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) \
  -clock $flow(MIN_CLK_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER)
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
progress "global route done"

# Time on the routed wires
estimate_parasitics -global_routing

# Read the constraints again on the routed wires, so that the port budgets are timed from the register that the
# SDC picks on them (at_mean_arrival), as in the ECO stage
read_sdc $sdc_file
set_propagated_clock [all_clocks]
progress "global route: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair slew, setup and hold on the routed wires, twice
# scan_en and test_mode are freed for the whole repair, so that their nets to the scan flops and clock gates
# are buffered on the routed wires too. Under case analysis repair_design leaves a constant net alone.
# The incremental route after the first round detours some of the nets that it reroutes through crowded
# cells, in steps on M2 and M3 (run route-4: a bank-to-snoop net of 261 guide boxes for 68 um, setup from
# +0.8 to -339.9 ps and 321 slew misses). The second round repairs what the first round's reroute made.
set test_pins [get_ports {scan_en test_mode}]
proc repair_on_routes {round} {
  global flow test_pins
  global_route -start_incremental
  unset_case_analysis $test_pins
  repair_design
  repair_timing -setup -setup_margin 0 -repair_tns 20 -max_iterations 400 -verbose
  unset_dont_use $flow(HOLD_CELLS)
  repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 40 -verbose
  set_case_analysis 0 $test_pins
  set_dont_use $flow(HOLD_CELLS)
  detailed_placement
  global_route -end_incremental -congestion_report_file $::build/reports/grt_congestion_repair_$round.rpt
  estimate_parasitics -global_routing
  progress "after repair round $round: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, [sta::max_slew_violation_count] slew misses"
}
repair_on_routes 1
repair_on_routes 2

# Repair antennas with diodes
repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
global_connect

# Report
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_setup_end.rpt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $reports/grt_setup_clk.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end > $reports/grt_hold_end.rpt
report_design_area
estimate_parasitics -global_routing
progress "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"

save_stage 5_1_grt
write_guides $build/5_1_grt.guide
