# Stage hand-over

# Load the previous stage with its constraints and wire values
proc load_stage {name} {
  global build sdc kit_platform
  read_db $build/$name.odb
  read_constraints $sdc
  source $kit_platform/setRC.tcl
}

# Save a stage for the next one and for the other tools
proc save_stage {name} {
  global build
  if {[info procs close_repair_list] ne ""} {
    close_repair_list $name
  }
  write_db $build/$name.odb
  write_def $build/$name.def
  write_verilog $build/$name.v
}
