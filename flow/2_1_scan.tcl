# Scan flop swap

source $::env(RXE_ROOT)/flow/common.tcl

# Read the netlist
read_libraries
read_lef $flow(TECH_LEF)
read_lef $flow(SC_LEF)
foreach lef $flow(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $flow(DESIGN_NAME)
set block [ord::get_db_block]
progress "linked [llength [$block getInsts]] instances"

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}

# Swap every DFFHQN for the SDFH of the same drive and threshold
# ASAP7's scan_replace does not work, so the swap is done in odb. The chains are stitched later, so SI takes
# the D net for now and the flop behaves the same with scan_en high or low.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive threshold]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$threshold]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master"
  }
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm CLK] connect $clock
  [$scan findITerm D] connect $data
  [$scan findITerm QN] connect $output
  [$scan findITerm SI] connect $data
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
progress "swapped $swapped flops for scan flops"

# Count the sequential cells
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)[A-Z]*} $master family]} {
    dict incr counts $family
  }
}
dict for {family count} $counts {
  progress "$family cells: $count"
}

# Refuse a register that scan cannot take
dict for {family count} $counts {
  if {$family ni {SDFH ICG}} {
    error "$count $family cells have no scan twin in this flow"
  }
}
if {![dict exists $counts SDFH]} {
  error "the netlist has no flops to scan"
}

# Check the clock gates' test enables
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    error "clock gate [$inst getName] has its SE off scan_en"
  }
}

save_stage 2_1_scan
