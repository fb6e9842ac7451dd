# Timing repair

source $::env(RXE_ROOT)/flow/common.tcl
load_stage 3_3_scan_stitch
set block [ord::get_db_block]

# Move the port buffers to their pins
# The placer leaves a port's buffer among the logic that it serves, up to 136 um from its pin, and the wire
# between them then lies outside the block's timing model. Each buffer goes to the core edge beside its pin
# here, and detailed placement finds it a free site.
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![regexp {^(input|output)[0-9]+$} [$inst getName]]} {
    continue
  }
  set pin [$bterm getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set x [expr {([$pin xMin] + [$pin xMax] - $width) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax] - $height) / 2}]
  $inst setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
  incr moved
}
progress "$moved port buffers moved to their pins"

estimate_parasitics -placement
progress "before repair: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Fix slew, capacitance and fanout
# The functional constraints hold scan_en and test_mode at 0, and repair_design leaves a constant net alone,
# which would keep some 19,000 scan enables on one unbuffered net. Their case analysis is lifted for this
# repair only, since timing them at the functional clock would count paths that never switch at speed.
set test_pins [get_ports {scan_en test_mode}]
unset_case_analysis $test_pins
repair_design -verbose
set_case_analysis 0 $test_pins
estimate_parasitics -placement
progress "after repair_design: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"

# Fix setup
# Hold waits for the clock tree, since the clocks are still ideal here.
repair_timing -setup -verbose
estimate_parasitics -placement
progress "after repair_timing: setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps, TNS [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
report_design_area

# Connect the supplies of the new buffers
global_connect

save_stage 3_4_place_resized
