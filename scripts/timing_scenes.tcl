# Slow and fast timing scenes

# Read the fast corner beside the slow one that setup.tcl read, then time both.
# The scenes name their libraries, so the fast delays never replace the slow ones.
set scene_libraries {}
foreach {role cell sram} {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C} {
  if {$role ne $kit_role} {
    read_liberty [kit_view lib sg13g2_stdcell_$cell.lib]
    foreach name $srams {
      read_liberty [kit_view lib ${name}_$sram.lib]
    }
  }
  dict set scene_libraries $role [list sg13g2_stdcell_$cell {*}[lmap name $srams { string cat ${name}_$sram }]]
}

# Time each corner with its own libraries, once the design is loaded
proc define_timing_scenes {} {
  global scene_libraries
  dict for {role libraries} $scene_libraries {
    define_scene $role -liberty $libraries
  }
  puts "timing scenes: [dict keys $scene_libraries]"
}
