# Clock arrival queries

# Return the early and the late rising clock arrival at a pin
proc clock_window {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at $pin"
  }
  list $early $late
}

# Return the rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin} {
  lassign [clock_window $pin] early late
  expr {($early + $late) / 2}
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

# Swap the delay cells of a chain for the set whose measured arrival comes nearest the target
# Each cell in turn tries every delay cell and a small buffer and keeps the best, and the
# wires of a swapped cell are taken off for the router.
proc balance_chain {cells target measure} {
  set block [ord::get_db_block]
  set options {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
  foreach name $cells {
    set inst [$block findInst $name]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set original [[$inst getMaster] getName]
    set best $original
    set best_miss [expr {abs([uplevel #0 $measure] - $target)}]
    foreach option $options {
      if {$option eq $original} continue
      $inst swapMaster [[ord::get_db] findMaster $option]
      set miss [expr {abs([uplevel #0 $measure] - $target)}]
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
    puts [format "balance: %s from %s to %s, %.3f ns off the target" $name $original $best $best_miss]
  }
}
