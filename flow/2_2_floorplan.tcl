# Outline, rows and tracks

source $::env(RXE_ROOT)/flow/common.tcl
load_stage 2_1_scan
set block [ord::get_db_block]

# Give each constant load its own tie cell
foreach tie [list $flow(TIELO_CELL_AND_PORT) $flow(TIEHI_CELL_AND_PORT)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout $library/$cell/$port
}

# Count the cell and macro area of the scan netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
progress [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]

# Size the core for cells and macros at 50% and 1.25 wide to 1 tall
set utilization 0.50
set aspect 1.25
set row_height 0.270
set site_width 0.054
set core_area [expr {($cell_area + $macro_area) / $utilization}]
# The height steps by 8 rows, so that the core edges also fall on the 0.048 um M4 track grid of the
# macros' pins
set height_step [expr {8 * $row_height}]
set core_height [expr {$height_step * round(sqrt($core_area / $aspect) / $height_step)}]
set core_width [expr {$site_width * round($aspect * $core_height / $site_width)}]
progress [format "core %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Leave a margin of 20 sites and 8 rows for the pins
set margin_x [expr {20 * $site_width}]
set margin_y $height_step
initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
  -site $flow(PLACE_SITE)
source $flow(MAKE_TRACKS)

save_stage 2_2_floorplan
