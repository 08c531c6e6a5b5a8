# Sign-off's modes and corners as timing scenes

# Name the scene of a mode at a corner
# The scenes of mode func keep the corner's name, which the clock queries use.
proc scene_name {mode role} {
  expr {$mode eq "func" ? $role : "${mode}_$role"}
}

# Return the libraries of a corner's scene, with the partitions' views at the top
proc scene_libraries {role} {
  global srams kit_corners partition_views
  lassign [dict get $kit_corners $role] cells sram_cells
  set libraries [list sg13g2_stdcell_$cells {*}[lmap sram $srams { string cat ${sram}_$sram_cells }]]
  if {[info exists partition_views]} {
    lappend libraries ec_channel_$role
  }
  return $libraries
}

# Read the fast corner's views once
proc read_fast_views {} {
  global srams kit_corners partition_views fast_views_read
  if {[info exists fast_views_read]} return
  lassign [dict get $kit_corners fast] fast_cells fast_srams
  read_liberty [kit_view lib sg13g2_stdcell_$fast_cells.lib]
  foreach sram $srams {
    read_liberty [kit_view lib ${sram}_$fast_srams.lib]
  }
  if {[info exists partition_views]} {
    read_liberty $partition_views/ec_channel_fast.lib
  }
  set fast_views_read 1
}

# Time mode func at the slow corner alone, the one scene that setup repair works on
# Setup repair on several scenes sizes cells on paths that meet in all of them, so
# each stage repairs setup in this scene before the other scenes are defined.
proc time_setup_scene {} {
  global sdc mode_scenes defined_scenes
  set_mode func
  read_constraints $sdc
  define_scene slow -mode func -liberty [scene_libraries slow]
  set mode_scenes [list slow func slow]
  set defined_scenes [list slow]
  puts "modes: func from $sdc at the slow corner"
}

# Time both of sign-off's modes, each with its own constraints, at the given corners
# Mode func holds scan_en and test_mode at 0 and mode shift holds both at 1, so every
# repair and report sees only the paths that sign-off times. A scene defined before is
# kept, since a second definition of a name adds a scene.
proc time_modes {roles} {
  global sdc shift_sdc mode_scenes defined_scenes
  if {![info exists defined_scenes]} {
    set defined_scenes {}
  }
  if {"fast" in $roles} {
    read_fast_views
  }
  if {![llength $defined_scenes]} {
    set_mode func
    read_constraints $sdc
  }
  if {[lsearch -glob $defined_scenes shift_*] < 0} {
    set_mode shift
    read_constraints $shift_sdc
  }
  set mode_scenes {}
  foreach mode {func shift} {
    foreach role $roles {
      set scene [scene_name $mode $role]
      if {$scene ni $defined_scenes} {
        define_scene $scene -mode $mode -liberty [scene_libraries $role]
        lappend defined_scenes $scene
      }
      lappend mode_scenes $scene $mode $role
    }
  }
  set_mode func
  puts "modes: func from $sdc, shift from $shift_sdc, corners $roles"
}

# Read a nominal extraction into the scenes in use, each at its corner's RC
# Scenes named in skip keep what they have, such as a repair's own estimates.
proc read_mode_spefs {nominal stem {skip {}}} {
  global mode_scenes
  set roles [lsort -unique [lmap {scene mode role} $mode_scenes { set role }]]
  foreach role $roles {
    write_corner_spef $nominal ${stem}_$role.spef $role
  }
  foreach {scene mode role} $mode_scenes {
    if {$scene in $skip} continue
    read_spef -corner $scene ${stem}_$role.spef
  }
}

# Print setup and hold of every scene after a label
proc report_modes {label} {
  global mode_scenes
  foreach {scene mode role} $mode_scenes {
    puts [format "%s mode %s, %s corner, setup %.3f ns, hold %.3f ns" $label $mode $role \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Return the names of the scenes in use
proc scene_names {} {
  global mode_scenes
  lmap {scene mode role} $mode_scenes { set scene }
}

# Buffer the ports that buffer_ports leaves out, the test controls and scan outputs
# Sign-off wants a cell between each switching port and the logic. buffer_ports skips
# ports under case analysis and outputs that mode func holds constant, and both switch
# in mode shift. A port whose net already ends at one buffer is left as it is.
proc buffer_test_ports {stage} {
  set block [ord::get_db_block]
  set buffered 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getName] eq "clk" || [$net getSigType] in {POWER GROUND}} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
    if {![llength $iterms]} continue
    set stem [string map {[ _ ] {}} [$port getName]]
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer_$stem \
      -net_name port_buffer_${stem}_net
    puts "$stage: [$port getName] buffered"
    incr buffered
  }
  puts "$stage: $buffered ports buffered beside buffer_ports"
}
