# Stage set-up

source $::env(FLOW_BUILD)/settings.tcl
set build $::env(FLOW_BUILD)
set sdc_file $::env(RXE_ROOT)/constraints/rxe_func.sdc

proc progress {message} {
  puts "flow: $message"
}

# Read the slow and fast views, macros included
proc read_libraries {} {
  global flow
  source $flow(PLATFORM_TCL)
  define_corners slow fast
  foreach file $flow(SLOW_LIB_FILES) {
    read_liberty -corner slow $file
  }
  foreach file $flow(FAST_LIB_FILES) {
    read_liberty -corner fast $file
  }
}

# Open the previous stage's database with its constraints
proc load_stage {stage} {
  global flow build sdc_file
  read_libraries
  read_db $build/$stage.odb
  read_sdc $sdc_file
  source $flow(SET_RC_TCL)
  set_dont_use $flow(DONT_USE_CELLS)
  progress "loaded $stage.odb"
}

proc save_stage {stage} {
  global build
  write_db $build/$stage.odb
  progress "wrote $stage.odb"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
