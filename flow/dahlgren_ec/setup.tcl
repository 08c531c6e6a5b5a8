# Echo canceller top setup

set design dahlgren_ec
set build $::env(BUILD_DIR)
set sdc constraints/dahlgren_ec.func.sdc
set shift_sdc constraints/dahlgren_ec.shift.sdc
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist}
set partition_views [file dirname $build]/ec_channel/abstract

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

set_thread_count $::env(THREADS)
read_kit_liberty $srams $partition_views/ec_channel_$kit_role.lib

# Name the scene of a mode at a corner
# The scenes of mode func keep the corner's name, which the clock queries use.
proc scene_name {mode role} {
  expr {$mode eq "func" ? $role : "${mode}_$role"}
}

# Time both of sign-off's modes, each with its own constraints, at the given corners
# Mode func holds scan_en and test_mode at 0 and mode shift holds both at 1, so every
# repair and report sees only the paths that sign-off times. Mode func takes the place
# of the constraints that the stage loaded. The fast views are read once, if needed.
proc time_modes {roles} {
  global sdc shift_sdc srams partition_views kit_corners mode_scenes
  if {"fast" in $roles} {
    lassign [dict get $kit_corners fast] fast_cells fast_srams
    read_liberty [kit_view lib sg13g2_stdcell_$fast_cells.lib]
    foreach sram $srams {
      read_liberty [kit_view lib ${sram}_$fast_srams.lib]
    }
    read_liberty $partition_views/ec_channel_fast.lib
  }
  set_mode func
  read_constraints $sdc
  set_mode shift
  read_constraints $shift_sdc
  set mode_scenes {}
  foreach mode {func shift} {
    foreach role $roles {
      lassign [dict get $kit_corners $role] cells sram_cells
      set libraries [list sg13g2_stdcell_$cells {*}[lmap sram $srams { string cat ${sram}_$sram_cells }] ec_channel_$role]
      define_scene [scene_name $mode $role] -mode $mode -liberty $libraries
      lappend mode_scenes [scene_name $mode $role] $mode $role
    }
  }
  set_mode func
  puts "modes: func from $sdc, shift from $shift_sdc, corners $roles"
}

# Read a nominal extraction into every scene at its corner's RC
proc read_mode_spefs {nominal stem} {
  read_scene_spefs $nominal $stem
  foreach role {slow fast} {
    read_spef -corner [scene_name shift $role] ${stem}_$role.spef
  }
}

# Leave the hold of the partitions' inputs to the partitions, in both modes
# Each partition holds its own inputs within its port budgets, and a hold cell for
# them would stand in the spine, far from the pin.
proc skip_partition_input_hold {partition_cells} {
  foreach mode {func shift} {
    set_mode $mode
    set_false_path -hold -to [get_pins -of_objects $partition_cells -filter "direction == input"]
  }
  set_mode func
}

# Print setup and hold of every scene after a label
proc report_modes {label} {
  global mode_scenes
  foreach {scene mode role} $mode_scenes {
    puts [format "%s mode %s, %s corner, setup %.3f ns, hold %.3f ns" $label $mode $role \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
}

# Balance the spine's chain against the partitions at both corners, then the banks' chain
# The clock stage sets the chains on placement estimates, which price the H-tree's top
# metal and the spine's tree differently from routed wires, so each later stage that
# repairs hold first swaps the chain cells on its own wires. The banks stay about
# 0.3 ns ahead of the spine at the slow corner.
proc balance_spine {label} {
  global scenes partition_mean spine_start root_start partition_views
  set partitions [instances_of ec_channel 4]
  set scenes {slow fast}
  foreach scene $scenes {
    dict set partition_mean $scene [partitions_mean $partitions $partition_views $scene]
    dict set spine_start $scene [mean_clock_arrival clk $scene]
    dict set root_start $scene [clock_arrival clock_spine/X $scene]
    puts [format "%s %s, partitions' mean %.3f ns, spine's mean %.3f ns" $label $scene \
      [dict get $partition_mean $scene] [dict get $spine_start $scene]]
  }
  set chain_options {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
  balance_chain [lsort -dictionary [lmap cell [get_cells -quiet clock_spine_delay_*] { get_full_name $cell }]] $chain_options spine_miss
  foreach scene $scenes {
    dict set spine_mean $scene [mean_clock_arrival clk $scene]
    puts [format "%s %s, spine's mean %.3f ns against the partitions' %.3f ns" $label $scene \
      [dict get $spine_mean $scene] [dict get $partition_mean $scene]]
  }

  set spine_slow [dict get $spine_mean slow]
  set bank_pin [lindex [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist 4] 0]/A_CLK
  balance_chain [lsort -dictionary [lmap cell [get_cells -quiet clock_banks_delay_*] { get_full_name $cell }]] \
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} \
    [list apply {{pin target} { expr {abs([clock_arrival $pin slow] - $target)} }} $bank_pin [expr {$spine_slow - 0.3}]]
  puts [format "%s banks %.3f ns ahead of the spine at slow" $label [expr {$spine_slow - [clock_arrival $bank_pin slow]}]]
}

# Return each clock gate of the top with the register clock pins behind it
# The walk follows the gate's output through the tree's buffers to the pins.
proc gated_groups {} {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set pins {}
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set load [$iterm getInst]
          if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
            lappend next [[$load findITerm X] getNet]
          } else {
            lappend pins "[$load getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
      set nets $next
    }
    if {[llength $pins]} { dict set groups [$inst getName] $pins }
  }
  return $groups
}

# Return the mean clock arrival over a list of pins in a scene
proc pins_mean {pins scene} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $scene]}] }
  expr {$sum / [llength $pins]}
}

# Print each gated group's mean arrival against the spine's mean at both corners
proc report_gated_groups {label} {
  foreach scene {slow fast} { dict set spine $scene [mean_clock_arrival clk $scene] }
  dict for {gate pins} [gated_groups] {
    set offsets {}
    foreach scene {slow fast} {
      lappend offsets [format "%s %+.3f" $scene [expr {[pins_mean $pins $scene] - [dict get $spine $scene]}]]
    }
    puts [format "%s gate %s, %d registers, %s ns from the spine's mean" $label [string map {\\ {}} $gate] \
      [llength $pins] [join $offsets {, }]]
  }
}

# Run a repair and list the cells that it adds and resizes
# The lists of all stages are what checks/repair_paths.tcl judges.
proc record_repair {stage kind body} {
  global build repair_lists
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  uplevel 1 $body

  set list_file $build/reports/$stage.repairs
  file mkdir [file dirname $list_file]
  if {![info exists repair_lists] || $list_file ni $repair_lists} {
    set output [open $list_file w]
    puts $output "# Cells that the repairs of stage $stage added or resized, written by flow/dahlgren_ec/setup.tcl"
    lappend repair_lists $list_file
  } else {
    set output [open $list_file a]
  }
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $before $name]} {
      puts $output [list $stage $kind added $name $master]
      incr added
    } elseif {[dict get $before $name] ne $master} {
      puts $output [list $stage $kind resized $name $master]
      incr resized
    }
  }
  close $output
  puts "repairs: $stage $kind added $added cells and resized $resized"
}
