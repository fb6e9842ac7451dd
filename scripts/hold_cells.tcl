# Count the hold cells of a database by what they delay
# Usage: HOLD_DB=path/to/stage.odb openroad -no_init -exit scripts/hold_cells.tcl
# A hold cell is a cell that hold repair inserted (its name starts with "hold"). It counts as a scan-in cell when
# every pin that its chain of hold cells ends on is a scan flop's SI, since such a cell delays only a shift path.

if {![info exists ::env(HOLD_DB)] || ![file exists $::env(HOLD_DB)]} {
  error "set HOLD_DB to a database"
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# The pins, past any further hold cells, that a hold cell's output reaches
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
set total [expr {[dict get $counts scan] + [dict get $counts other]}]
if {$total == 0} {
  error "no hold cell in $::env(HOLD_DB)"
}
puts [format "hold cells: %d, %.1f um2; on scan-in paths only: %d, %.1f um2; others: %d, %.1f um2" $total \
  [expr {[dict get $areas scan] + [dict get $areas other]}] [dict get $counts scan] [dict get $areas scan] \
  [dict get $counts other] [dict get $areas other]]
