# Macro placement

source $::env(RXE_ROOT)/flow/common.tcl
load_stage 2_2_floorplan
set block [ord::get_db_block]

# Find the macros by master and name
proc macros_of {master {pattern *} {count ""}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {$count ne "" && [llength $names] != $count} {
    error "expected $count $master macros matching $pattern, found [llength $names]: $names"
  }
  return $names
}
set bank_data [macros_of fakeram7_64x256 * 4]
set bank_mask [macros_of fakeregfile_64x64 *bank* 4]
set lookahead_copy {}
foreach name [macros_of fakeregfile_64x64 * 5] {
  if {$name ni $bank_mask} {
    lappend lookahead_copy $name
  }
}
set header [macros_of fakeregfile_128x64 *header* 1]
set store_data {}
foreach name [macros_of fakeregfile_128x64 * 5] {
  if {$name ne $header} {
    lappend store_data $name
  }
}
if {[llength $store_data] != 4 || [llength $lookahead_copy] != 1} {
  error "the store queue needs four data macros and one lookahead copy"
}
progress "store queue: $store_data, header $header, lookahead copy $lookahead_copy"
progress "banks: $bank_data, masks $bank_mask"

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

proc size_of {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}
lassign [size_of [lindex $store_data 0]] regfile_width regfile_height
lassign [size_of [lindex $bank_data 0]] bank_width bank_height
lassign [size_of [lindex $bank_mask 0]] mask_width mask_height

# Put a macro's lower edge on the M4 track grid, so that place_macro does not move its pins up
proc on_track {y} {
  return [expr {0.048 * floor($y / 0.048 + 1e-6)}]
}

# Store queue: two columns from the north edge, pins facing a shared channel
# The west column is mirrored so that its pins face east. Macros in a column abut, since a row between
# them would be too short to keep.
set west_band 16.0
set store_channel 16.0
set west_column [list [lindex $store_data 0] [lindex $store_data 1] $header]
set east_column [list [lindex $store_data 2] [lindex $store_data 3] $lookahead_copy]
set west_x [expr {$core_left + $west_band}]
set east_x [expr {$west_x + $regfile_width + $store_channel}]
set y $core_top
foreach name $west_column {
  set y [on_track [expr {$y - [lindex [size_of $name] 1]}]]
  place_macro -macro_name $name -location [list $west_x $y] -orientation MY
}
set y $core_top
foreach name $east_column {
  set y [on_track [expr {$y - [lindex [size_of $name] 1]}]]
  place_macro -macro_name $name -location [list $east_x $y] -orientation R0
}
set store_right [expr {$east_x + $regfile_width}]

# Bank quad: data pairs face a shared channel, masks on the outer sides
# Banks 0 and 1 stand flush with the north edge, banks 2 and 3 below the east-west channel. Each mask
# abuts the back of its data macro with its pins outward, and is aligned to its bank row's outer edge.
set east_band 16.0
set bank_channel 20.0
set row_channel 16.0
set mask_east_x [expr {$core_right - $east_band - $mask_width}]
set data_east_x [expr {$mask_east_x - $bank_width}]
set data_west_x [expr {$data_east_x - $bank_channel - $bank_width}]
set mask_west_x [expr {$data_west_x - $mask_width}]
set top_y [on_track [expr {$core_top - $bank_height}]]
set bottom_y [on_track [expr {$top_y - $row_channel - $bank_height}]]
set mask_top_y [on_track [expr {$core_top - $mask_height}]]
place_macro -macro_name [lindex $bank_data 0] -location [list $data_west_x $top_y] -orientation MY
place_macro -macro_name [lindex $bank_data 1] -location [list $data_east_x $top_y] -orientation R0
place_macro -macro_name [lindex $bank_data 2] -location [list $data_west_x $bottom_y] -orientation MY
place_macro -macro_name [lindex $bank_data 3] -location [list $data_east_x $bottom_y] -orientation R0
place_macro -macro_name [lindex $bank_mask 0] -location [list $mask_west_x $mask_top_y] -orientation R0
place_macro -macro_name [lindex $bank_mask 1] -location [list $mask_east_x $mask_top_y] -orientation MY
place_macro -macro_name [lindex $bank_mask 2] -location [list $mask_west_x $bottom_y] -orientation R0
place_macro -macro_name [lindex $bank_mask 3] -location [list $mask_east_x $bottom_y] -orientation MY

# Check the middle column and the edge gaps
set tag_column [expr {$mask_west_x - $store_right}]
progress [format "tag column %.1f um wide, south band %.1f um" $tag_column [expr {$bottom_y - $core_bottom}]]
if {$tag_column < 20.0} {
  error [format "the tag array column is only %.1f um wide" $tag_column]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach gap [list [expr {[um [$box xMin]] - $core_left}] [expr {$core_right - [um [$box xMax]]}] \
                    [expr {[um [$box yMin]] - $core_bottom}] [expr {$core_top - [um [$box yMax]]}]] {
    if {$gap > 0.1 && $gap < 14.0} {
      error [format "[$inst getName] stands %.2f um from a core edge, leaving a row under 14 um" $gap]
    }
  }
  $inst setPlacementStatus FIRM
}

# Keep the east-west channel between the bank rows free of cells, since the head bus and the banks' read
# buses cross it. The blockage is soft, so that repair can still put buffers there.
set channel_bottom [expr {$bottom_y + $bank_height}]
create_blockage -region [list $mask_west_x $channel_bottom [expr {$mask_east_x + $mask_width}] $top_y] -soft
progress [format "east-west channel blockage %.1f to %.1f um" $channel_bottom $top_y]

# Cut the rows under and around the macros and place the taps
# A 2 um halo keeps cells off the pin edges and the row ends, and every row piece gets a tap at each end.
tapcell -distance 25 \
  -tapcell_master $flow(TAP_CELL_NAME) \
  -endcap_master $flow(TAP_CELL_NAME) \
  -halo_width_x 2.0 \
  -halo_width_y 2.0

save_stage 2_3_macros
