# Clock arrival queries

# Return the early and the late rising clock arrival at a pin, in a scene if one is named
proc clock_window {pin {scene ""}} {
  set command [list report_arrival -digits 6 $pin]
  if {$scene ne ""} { set command [linsert $command 1 -scene $scene] }
  with_output_to_variable text $command
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  list $early $late
}

# Return the rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin {scene ""}} {
  lassign [clock_window $pin $scene] early late
  expr {($early + $late) / 2}
}

# Return the greatest rising slew at a pin in a scene
proc scene_slew {pin scene} {
  with_output_to_variable text { report_slews -scenes $scene -digits 6 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> slew]} {
    error "no slew at $pin in scene $scene"
  }
  return $slew
}

# Return the partition registers' mean latency against the midpoint of the view's clock paths
# The view's earliest clock path ends at an SRAM clock pin, which the partition clocks
# about 0.3 ns ahead of its registers, so the midpoint alone stands early. The
# abstract stage records the difference at each corner beside the view.
proc partition_register_offset {record} {
  set file [open $record]
  set text [read $file]
  close $file
  if {![regexp {register_offset\s+([-0-9.]+)} $text -> offset]} {
    error "$record: no register_offset"
  }
  return $offset
}

# Return the partitions' mean register arrival in a scene, from the taps and their views
# The views and records are named after the scene's corner.
proc partitions_mean {partitions views scene} {
  set offset [partition_register_offset $views/ec_channel_$scene.clock]
  set mean 0.0
  foreach partition $partitions {
    set tap [clock_arrival $partition/clk $scene]
    set slew [scene_slew $partition/clk $scene]
    set latency [expr {[partition_latency $views/ec_channel_$scene.lib $slew] + $offset}]
    puts [format "clock: %s tap %s at %.3f ns, slew %.3f ns, register latency %.3f ns" $scene $partition $tap $slew $latency]
    set mean [expr {$mean + ($tap + $latency) / [llength $partitions]}]
  }
  return $mean
}

# Return the partition's own mean clock latency from its timing view at a clock slew
# The view gives the latency to its earliest and latest register against the slew at
# the clock pin; the mean lies midway, interpolated in the slew.
proc partition_latency {liberty slew} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"} $kind]
    if {![regexp $pattern $text -> template numbers]} {
      error "$liberty: no ${kind}_clock_tree_path"
    }
    set values [split [string map {" " ""} $numbers] ,]
    if {$template eq "scalar"} {
      set total [expr {$total + [lindex $values 0] / 2}]
      continue
    }
    set pattern [format {lu_table_template\(%s\)\s*\{[^\}]*index_1\("([^"]*)"} $template]
    regexp $pattern $text -> indexes
    set indexes [split [string map {" " ""} $indexes] ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $indexes]} {incr i} {
      if {$slew <= [lindex $indexes $i]} {
        set low [lindex $indexes $i-1]
        set share [expr {($slew - $low) / ([lindex $indexes $i] - $low)}]
        set value [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
        break
      }
    }
    set total [expr {$total + $value / 2}]
  }
  return $total
}

# Return the larger of the spine's misses at both corners, each as a share of its target
# The root's output stands for the spine's mean, since the chain moves every register alike.
proc spine_miss {} {
  global scenes partition_mean spine_start root_start
  set miss 0.0
  foreach scene $scenes {
    set mean [expr {[dict get $spine_start $scene] + [clock_arrival clock_spine/X $scene] - [dict get $root_start $scene]}]
    set target [dict get $partition_mean $scene]
    set miss [expr {max($miss, abs($mean - $target) / $target)}]
  }
  return $miss
}

# Swap the cells of a chain for the set whose measured miss is least
# Each cell in turn tries every option and keeps the best. The measure returns the
# miss to minimize, and the wires of a swapped cell are taken off for the router.
proc balance_chain {cells options measure} {
  set block [ord::get_db_block]
  foreach name $cells {
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set original [[$inst getMaster] getName]
    set best $original
    set best_miss [uplevel #0 $measure]
    foreach option $options {
      if {$option eq $original} continue
      $inst swapMaster [[ord::get_db] findMaster $option]
      set miss [uplevel #0 $measure]
      if {$miss < $best_miss} {
        set best $option
        set best_miss $miss
      }
    }
    $inst swapMaster [[ord::get_db] findMaster $best]
    $inst setDoNotTouch $kept
    if {$best ne $original} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts [format "balance: %s from %s to %s, miss %.3f" $name $original $best $best_miss]
  }
}

# Return each clock gate with the register clock pins behind it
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

# Print each gated group's mean arrival against the level's mean register arrival at both corners
proc report_gated_groups {label} {
  foreach scene {slow fast} { dict set mean $scene [mean_clock_arrival clk $scene] }
  dict for {gate pins} [gated_groups] {
    set offsets {}
    foreach scene {slow fast} {
      lappend offsets [format "%s %+.3f" $scene [expr {[pins_mean $pins $scene] - [dict get $mean $scene]}]]
    }
    puts [format "%s gate %s, %d registers, %s ns from the mean register arrival" $label [string map {\\ {}} $gate] \
      [llength $pins] [join $offsets {, }]]
  }
}
