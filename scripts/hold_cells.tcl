# Hold cells by what they delay

# Open the database
if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  error "set HOLD_DB to a database"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Find the pins past a hold cell's chain
proc ends {inst} {
  set found {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    error "hold cell [$inst getName] drives no net"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match hold* [$load getName]]} {
      lappend found {*}[ends $load]
    } else {
      lappend found [[$iterm getMTerm] getName]
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend found port
  }
  return $found
}

# Sort the cells that hold repair inserted
# A cell counts as a scan-in cell when every pin that its chain of hold cells ends on is a scan flop's SI, since it
# then delays only a shift path.
set counts [dict create scan 0 other 0]
set areas [dict create scan 0.0 other 0.0]
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / [$block getDbUnitsPerMicron] ** 2}]
  set kind [expr {[lsort -unique [ends $inst]] eq "SI" ? "scan" : "other"}]
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
}
# Report the counts
set total [expr {[dict get $counts scan] + [dict get $counts other]}]
if {$total == 0} {
  error "no hold cell in $::env(HOLD_DB)"
}
puts [format "hold cells: %d, %.1f um2; on scan-in paths only: %d, %.1f um2; others: %d, %.1f um2" $total \
  [expr {[dict get $areas scan] + [dict get $areas other]}] [dict get $counts scan] [dict get $areas scan] \
  [dict get $counts other] [dict get $areas other]]
