# Fill, final database, netlist and reports

source $::env(RXE_ROOT)/flow/common.tcl
set flow_corners {slow typical fast}
set ::clock_tree_built 1
load_stage 5_5_eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set reports $build/reports

# Fill the empty sites
# Decaps go first where they fit, then fillers. Rows take the threshold of their cells' implant, so every
# threshold's fill is offered.
set fill_cells {}
foreach threshold {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$threshold
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# Write the final views
# The database and DEF are written before extraction, which drops the router's patches.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $build/6_final.v
progress "wrote 6_final.odb, 6_final.def and 6_final.v"

# Time with extracted parasitics at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $build/platform/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner typical $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# Read the constraints again on the extracted wires, as sign-off times the port budgets from the register that
# the SDC picks on them (at_mean_arrival; see the ECO stage)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end > $reports/final_setup_end.rpt
report_checks -path_delay max -scenes slow -path_group clk -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap fanout} > $reports/final_setup_clk.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1 -format end > $reports/final_hold_end.rpt
report_worst_slack -max > $reports/final_summary.rpt
report_tns -max >> $reports/final_summary.rpt
report_worst_slack -min >> $reports/final_summary.rpt
report_design_area >> $reports/final_summary.rpt
report_cell_usage -verbose -file $reports/final_cells.rpt
progress "extracted: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
