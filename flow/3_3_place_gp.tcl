# Global placement

source $::env(RXE_ROOT)/flow/common.tcl
load_stage 2_5_pdn

# Routing layers for the estimates
set_routing_layers -signal $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) \
  -clock $flow(MIN_CLK_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) 0.25

# Buffer the ports
# Synthesis buffers go first, since the timing-driven placer sizes its own. buffer_ports leaves out the
# inputs under case analysis, and scan_en and test_mode still switch in test, so they get one by hand.
set port_buffer BUFx2_ASAP7_75t_L
remove_buffers
buffer_ports -buffer_cell $port_buffer
foreach port {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net $port -buffer_name ${port}_buffer
}
progress "ports buffered"

# Place for timing and routability, holding every region to about 70% cells
# Without the routability mode the cells packed south-west of the store queue, and the global route there
# kept 6,700 overflows after 5 rounds, against 525 with it.
global_placement -timing_driven -routability_driven -density 0.70
estimate_parasitics -placement
progress "global placement done"

# Report the estimate
progress "setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
report_design_area

# Connect the supplies of the new buffers
global_connect

save_stage 3_3_place_gp
