# Static IR drop estimate

source $::env(RXE_ROOT)/flow/common.tcl
load_stage 3_5_place_dp
set block [ord::get_db_block]
estimate_parasitics -placement

# Give the SRAMs their estimated power, 3 mW for a 64x256 and 2 mW for a two-port macro
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x256"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  } elseif {[string match fakeregfile_* $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002
  }
}

# Feed each rail at one point in every 40 x 40 um cell of the M7 straps
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40
report_power -scene slow > $build/reports/place_power.rpt
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type BUMPS -voltage_file $build/reports/ir_$net.csv
}
