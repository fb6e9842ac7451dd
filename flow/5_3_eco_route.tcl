# ECO detailed route
# ECO_STAGE names the round: 5_3_eco, 5_4_eco or 5_5_eco.

source $::env(RXE_ROOT)/flow/common.tcl
set ::clock_tree_built 1
set stage $::env(ECO_STAGE)
load_stage ${stage}_placed
set reports $build/reports

# Route the cleared nets on the ECO's guides
read_guides $build/$stage.guide
set_routing_layers -signal $flow(MIN_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER) \
  -clock $flow(MIN_CLK_ROUTING_LAYER)-$flow(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $reports/${stage}_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
progress "detailed route done, [drt::detailed_route_num_drvs] markers"

# Repair antennas left by the router, then route the repairs
set antenna_nets [check_antennas -report_file $reports/${stage}_antenna.rpt]
progress "antenna violations after routing: $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas -iterations 1 -ratio_margin 10
  detailed_route \
    -output_drc $reports/${stage}_drc_antenna.rpt \
    -droute_end_iter 64 \
    -verbose 1
  set antenna_nets [check_antennas -report_file $reports/${stage}_antenna_repaired.rpt]
  progress "antenna violations after repair: $antenna_nets, [drt::detailed_route_num_drvs] markers"
}
global_connect
save_stage $stage
