# Detailed placement

source $::env(RXE_ROOT)/flow/common.tcl
load_stage 3_4_place_resized
set reports $build/reports

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
progress "detailed placement done"

# Connect the supplies of the new buffers
global_connect

save_stage 3_5_place_dp
write_def $build/3_5_place_dp.def

# Timing at the slow and fast corners
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/place_setup_end.rpt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $reports/place_setup_clk.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end > $reports/place_hold_end.rpt
report_worst_slack -max > $reports/place_summary.rpt
report_tns -max >> $reports/place_summary.rpt
report_worst_slack -min >> $reports/place_summary.rpt
report_design_area >> $reports/place_summary.rpt
report_cell_usage -verbose -file $reports/place_cells.rpt
progress "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"

# Estimate congestion with a global route
# Five rounds of rip-up bound the run time, so the overflow left is an estimate for the routing stage.
set_routing_layers -signal $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) \
  -clock $flow(MIN_CLK_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) 0.25
global_route -congestion_iterations 5 -congestion_report_file $reports/place_congestion.rpt -allow_congestion \
  -verbose
estimate_parasitics -global_routing
progress "after global route: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $reports/place_setup_clk_routed.rpt
