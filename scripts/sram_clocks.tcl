# SRAM clocks and clock gate groups

source scripts/clock_arrivals.tcl

# Clock every SRAM 0.3 ns ahead of the registers' mean arrival at the slow corner
# The read path binds, and the address and write paths have time to spare, so an
# early SRAM clock gives the read data time and eases hold into the SRAM.
set sram_lead 0.3

# Hold each SRAM clock pin within 0.05 ns of its target on routed wires
# Correct a pin that misses by more than half of it, since sign-off's extraction
# put the pins of the speed grade up to 0.01 ns further off than the flow's.
set sram_tolerance 0.05
set sram_aim 0.025

# Correct a gate group whose mean stands more than 0.06 ns off the registers' mean
# This is half the tree builder's skew bound of 0.12 ns, so a group that passes lies
# within the band that the builder keeps for the ungated registers.
set group_threshold 0.06

# Count 0.1 ns a millimetre of branch against a tap
# A long branch strays most between estimates and routed wires. Rerouted in the ECO,
# a 360 um feed net lost a third of its capacitance and moved its SRAM by 0.04 ns.
# A higher cost kept every branch short, and the taps near the SRAMs then came too
# late for the speed grade's target.
set branch_cost 0.0001

# Size the feeds and buffers from these cells, within a slew of 0.15 ns at slow
# The weakest cells give the finest steps on a short branch, and the bound keeps them
# off a long one. It is about twice the slowest edge at a register of the tree.
set sram_feed_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_buffer_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set sram_slew_bound 0.15

# Delay an early gate group with one of these cells
set gate_delay_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}

# Return the name of an instance pin
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Return the rising arrival at a pin, or an empty string where the clock does not reach it
proc arrival_or_none {pin scene} {
  if {[catch { clock_arrival $pin $scene } arrival]} {
    return ""
  }
  return $arrival
}

# Return 1 if a net is fed from the clk port through buffers alone
proc ungated_clock_net {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Return the SRAM clock pins of the block, connected or not
proc sram_clock_iterms {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
        lappend iterms $iterm
      }
    }
  }
  return $iterms
}

# Return the ungated tree nets that can take one more load
# Each entry is the net, its driver's output arrival at the slow corner, the driver's
# place in database units, and one of its loads with that load's arrival.
# The nets of the SRAM feeds and buffers and of the gates' delay cells are left out.
proc clock_taps {} {
  set taps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [regexp {^(sram|gate_delay)_} [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8 || ![ungated_clock_net $net]} continue
    set inst [$driver getInst]
    set arrival [arrival_or_none [$inst getName]/X slow]
    if {$arrival eq ""} continue
    set load ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set load [iterm_name $iterm]
        break
      }
    }
    if {$load eq ""} continue
    lassign [$inst getLocation] x y
    lappend taps [list $net $arrival $x $y $load [arrival_or_none $load slow]]
  }
  return $taps
}

# Return the distance in microns between two points in database units
proc distance_um {x0 y0 x1 y1} {
  ord::dbu_to_microns [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Return the centre of an instance pin in database units
proc iterm_centre {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Make a clock cell at a place in database units that drives a net of its own
proc new_clock_cell {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

# Move an input of a cell to another net
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# Return the largest miss of a list of SRAM clock pins against a target at the slow corner
# A pin or buffer input whose edge is slower than the slew bound counts as a miss of 1 ns.
proc largest_miss {pins target} {
  global sram_slew_bound
  set block [ord::get_db_block]
  set miss 0.0
  foreach pin $pins {
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set slew [expr {max([scene_slew $pin slow], [scene_slew [$buffer getName]/A slow])}]
    set pin_miss [expr {$slew > $sram_slew_bound ? 1.0 : abs([clock_arrival $pin slow] - $target)}]
    set miss [expr {max($miss, $pin_miss)}]
  }
  return $miss
}

# Hang a cell's input on the tap that brings a measure nearest zero
# The taps are tried in the order given, at most count of them, each measured on
# placement estimates with the cell's own load in place. A tap's cost is the measure
# plus what the new load delays its other loads, plus the branch cost of the distance
# from the tap's driver to the anchor, a point in database units. A tap that has
# reached the fanout limit of 8 is passed over. The cell goes beside the tap's
# driver if follow is 1. Returns the chosen tap.
proc hang_on_best_tap {input ranked count follow anchor measure} {
  global branch_cost
  set inst [$input getInst]
  lassign [$inst getLocation] home_x home_y
  set best ""
  set best_cost inf
  set tried 0
  foreach tap $ranked {
    lassign $tap net arrival x y load load_arrival
    if {[llength [$net getITerms]] >= 9} continue
    if {[incr tried] > $count} break
    reconnect $input $net
    if {$follow} {
      $inst setLocation $x $y
    }
    estimate_parasitics -placement
    set shift [expr {max(0.0, [clock_arrival $load slow] - $load_arrival)}]
    set cost [expr {[uplevel #0 $measure] + $shift + $branch_cost * [distance_um $x $y {*}$anchor]}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no tree net can take [$inst getName]"
  }
  lassign $best net arrival x y
  reconnect $input $net
  if {$follow} {
    $inst setLocation $x $y
  } else {
    $inst setLocation $home_x $home_y
  }
  estimate_parasitics -placement
  return $best
}

# Swap a cell for the option whose measure is least, and return that option
proc size_for {inst options measure} {
  set best [[$inst getMaster] getName]
  set best_miss [uplevel #0 $measure]
  set original $best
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
  return $best
}

# Hang the SRAM clock pins on feeds of their own, aimed at a target at the slow corner
# Each SRAM gets a feed cell that drives only the buffers of its clock pins, one
# buffer beside each pin. The feed stands beside the driver of the ungated tree net
# that feeds it, so that net takes the feed's input and no long wire. Taps are
# ranked by their arrival and distance, and the best are measured with the feed's own
# load in place. Then the feed and the buffers are sized to the target.
proc hang_sram_clocks {iterms target} {
  global sram_feed_cells sram_buffer_cells branch_cost
  set block [ord::get_db_block]
  set by_sram [dict create]
  foreach iterm $iterms {
    dict lappend by_sram [[$iterm getInst] getName] $iterm
  }
  set taps [clock_taps]
  puts "sram clocks: [llength $taps] ungated tree nets can take a feed"

  # Build each SRAM's feed and buffers on the first tap, to measure the branch delay
  set feeds {}
  set index 0
  dict for {sram sram_iterms} $by_sram {
    lassign [lindex $taps 0] net arrival x y
    set feed [new_clock_cell sram_feed_[llength $feeds] sg13g2_buf_8 $net $x $y]
    set buffers {}
    foreach iterm $sram_iterms {
      set buffer [new_clock_cell sram_clock_$index sg13g2_buf_8 [[$feed findITerm X] getNet] {*}[iterm_centre $iterm]]
      $iterm connect [[$buffer findITerm X] getNet]
      lappend buffers [list $buffer [iterm_name $iterm]]
      incr index
    }
    lappend feeds [list $sram $feed $buffers [iterm_centre [lindex $sram_iterms 0]]]
  }
  estimate_parasitics -placement

  foreach entry $feeds {
    lassign $entry sram feed buffers centre
    set pins [lmap pair $buffers { lindex $pair 1 }]
    lassign [$feed getLocation] feed_x feed_y
    set branch [expr {[clock_arrival [lindex $pins 0] slow] - [clock_arrival [$feed getName]/A slow]}]
    set reach [distance_um $feed_x $feed_y {*}$centre]

    # Rank the taps by the arrival that this branch would give from each
    set ranked {}
    foreach tap $taps {
      lassign $tap net arrival x y
      set distance [distance_um $x $y {*}$centre]
      set estimate [expr {$arrival + $branch + 0.00015 * ($distance - $reach)}]
      lappend ranked [list [expr {abs($estimate - $target) + $branch_cost * $distance}] {*}$tap]
    }
    set ranked [lmap tap [lsort -real -index 0 $ranked] { lrange $tap 1 end }]

    set tap [hang_on_best_tap [$feed findITerm A] $ranked 8 1 $centre [list largest_miss $pins $target]]
    set feed_cell [size_for $feed $sram_feed_cells [list largest_miss $pins $target]]
    foreach pair $buffers {
      lassign $pair buffer pin
      size_for $buffer $sram_buffer_cells [list largest_miss [list $pin] $target]
    }
    puts [format "sram clocks: %s fed by %s (%s) from %s, %.3f ns at the tap, %.0f um away" $sram [$feed getName] \
      $feed_cell [[lindex $tap 0] getName] [lindex $tap 1] [distance_um {*}[lrange $tap 2 3] {*}$centre]]
    foreach pair $buffers {
      lassign $pair buffer pin
      set arrival [clock_arrival $pin slow]
      puts [format "sram clocks: %s by %s (%s) at %.3f ns, %+.3f ns against the target" $pin [$buffer getName] \
        [[$buffer getMaster] getName] $arrival [expr {$arrival - $target}]]
    }
  }

  # Keep the feeds and buffers from the repairs
  foreach entry $feeds {
    lassign $entry sram feed buffers
    $feed setDoNotTouch 1
    foreach pair $buffers { [lindex $pair 0] setDoNotTouch 1 }
  }
  puts "sram clocks: [llength $feeds] feeds and $index buffers kept from repair"
}

# Bring each clock gate group that stands off the registers' mean back towards it
# A late group's gate goes to an earlier ungated net and an early one to a later
# net, ranked by the driver's arrival and the distance to the gate, the best then
# measured with the gate's load in place. The gate keeps its net where no tap does
# better. A group that is still early gets a delay cell ahead of its gate, sized by
# measurement, if that brings it nearer. Returns each group's offsets at slow and
# fast before the correction.
proc balance_gated_groups {threshold} {
  global branch_cost gate_delay_cells
  set block [ord::get_db_block]
  set groups [gated_groups]
  foreach scene {slow fast} { dict set mean $scene [mean_clock_arrival clk $scene] }
  set before [dict create]
  dict for {gate pins} $groups {
    dict set before $gate [lmap scene {slow fast} { expr {[pins_mean $pins $scene] - [dict get $mean $scene]} }]
  }

  set corrected 0
  set delays 0
  set taps ""
  dict for {gate pins} $groups {
    set offset [lindex [dict get $before $gate] 0]
    if {abs($offset) <= $threshold} continue
    if {$taps eq ""} { set taps [clock_taps] }
    set name [string map {\\ {}} $gate]
    set inst [$block findInst $gate]
    set clock_pin [$inst findITerm CLK]
    set original [$clock_pin getNet]
    set gate_arrival [clock_arrival [iterm_name $clock_pin] slow]
    lassign [$inst getLocation] gate_x gate_y
    set aim [expr {$gate_arrival - $offset}]
    set measure [list apply {{pins mean} { expr {abs([pins_mean $pins slow] - $mean)} }} $pins [dict get $mean slow]]

    # Try the taps nearest the aim, and keep the gate's net unless one does better
    set ranked {}
    foreach tap $taps {
      lassign $tap net arrival x y
      if {$net eq $original} continue
      set distance [distance_um $x $y $gate_x $gate_y]
      set estimate [expr {$arrival + 0.00015 * $distance}]
      lappend ranked [list [expr {abs($estimate - $aim) + $branch_cost * $distance}] {*}$tap]
    }
    set ranked [lmap entry [lsort -real -index 0 $ranked] { lrange $entry 1 end }]
    set tap [hang_on_best_tap $clock_pin $ranked 6 0 [list $gate_x $gate_y] $measure]
    set now [expr {[pins_mean $pins slow] - [dict get $mean slow]}]
    if {abs($now) < abs($offset)} {
      puts [format "gate groups: %s moved from %s to %s, %+.3f ns to %+.3f ns at slow" $name \
        [$original getName] [[lindex $tap 0] getName] $offset $now]
    } else {
      reconnect $clock_pin $original
      estimate_parasitics -placement
      set now $offset
      puts [format "gate groups: %s kept on %s at %+.3f ns, no tap does better" $name [$original getName] $offset]
    }

    # Delay a group that is still early by a cell ahead of its gate
    if {$now < -$threshold} {
      set net [$clock_pin getNet]
      set delay [new_clock_cell gate_delay_$delays [lindex $gate_delay_cells 0] $net $gate_x $gate_y]
      reconnect $clock_pin [[$delay findITerm X] getNet]
      estimate_parasitics -placement
      set cell [size_for $delay $gate_delay_cells $measure]
      set delayed [expr {[pins_mean $pins slow] - [dict get $mean slow]}]
      if {abs($delayed) < abs($now)} {
        $delay setDoNotTouch 1
        incr delays
        puts [format "gate groups: %s delayed by %s, %+.3f ns to %+.3f ns at slow" $name $cell $now $delayed]
        set now $delayed
      } else {
        set output [$clock_pin getNet]
        reconnect $clock_pin $net
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        estimate_parasitics -placement
      }
    }
    if {$now != $offset} { incr corrected }
  }
  puts "gate groups: $corrected of [dict size $groups] groups corrected, $delays delay cells, threshold $threshold ns"
  return $before
}

# Return the mean arrival at slow and fast and the spread of the registers' clock pins
proc register_figures {} {
  set figures [dict create]
  foreach scene {slow fast} {
    dict set figures mean_$scene [mean_clock_arrival clk $scene]
    set low inf
    set high -inf
    foreach pin [all_registers -edge_triggered -clock_pins] {
      set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
      if {![string match sg13g2_* [get_property $cell name]]} continue
      set arrival [arrival_or_none [get_full_name $pin] $scene]
      if {$arrival eq ""} continue
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    dict set figures spread_$scene [expr {$high - $low}]
  }
  return $figures
}

# Return the number of SRAM clock pins that miss their target by more than a bound
proc sram_clock_misses {bound} {
  global sram_lead
  set target [expr {[mean_clock_arrival clk slow] - $sram_lead}]
  set misses 0
  foreach iterm [sram_clock_iterms] {
    if {abs([clock_arrival [iterm_name $iterm] slow] - $target) > $bound} { incr misses }
  }
  return $misses
}

# Bring the SRAM clock pins that miss their target on extracted wires back to it
# The target is the routed registers' mean at the slow corner less the lead. Where
# a pin misses by more than the aim, its feed takes each size in turn, each
# buffer of the feed the size that brings its pin nearest, and the set with the
# least miss is kept, measured on the extracted wires. The wires of the changed
# cells' clock nets are taken off for the incremental route. Returns the number of
# changed cells.
proc correct_sram_clocks {aim} {
  global sram_lead sram_feed_cells sram_buffer_cells
  set target [expr {[mean_clock_arrival clk slow] - $sram_lead}]
  set branches [dict create]
  foreach iterm [sram_clock_iterms] {
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set feed [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    dict lappend branches $feed [list $buffer [iterm_name $iterm]]
  }
  puts [format "sram clocks: target %.3f ns at slow on extracted wires" $target]

  set changed {}
  dict for {feed buffers} $branches {
    set pins [lmap pair $buffers { lindex $pair 1 }]
    set miss [largest_miss $pins $target]
    if {$miss <= $aim} {
      puts [format "sram clocks: %s within %.3f ns, kept" [$feed getName] $miss]
      continue
    }
    set cells [concat [list $feed] [lmap pair $buffers { lindex $pair 0 }]]
    set original [lmap cell $cells { [$cell getMaster] getName }]
    foreach cell $cells { $cell setDoNotTouch 0 }

    # Size the feed and then each of its buffers, and keep the best set
    set best_miss $miss
    set best $original
    foreach option $sram_feed_cells {
      $feed swapMaster [[ord::get_db] findMaster $option]
      foreach pair $buffers {
        lassign $pair buffer pin
        size_for $buffer $sram_buffer_cells [list largest_miss [list $pin] $target]
      }
      set option_miss [largest_miss $pins $target]
      if {$option_miss < $best_miss} {
        set best_miss $option_miss
        set best [lmap cell $cells { [$cell getMaster] getName }]
      }
    }
    foreach cell $cells master $best was $original {
      $cell swapMaster [[ord::get_db] findMaster $master]
      $cell setDoNotTouch 1
      if {$master ne $was} { lappend changed $cell }
    }
    set verdict [expr {$best_miss <= $aim ? "" : ", short of the aim"}]
    set from [expr {$miss >= 1.0 ? "an edge over the slew bound" : [format "%.3f ns" $miss]}]
    puts [format "sram clocks: %s and its buffers from %s to %s, %s to %.3f ns at most off%s" [$feed getName] \
      [join $original /] [join $best /] $from $best_miss $verdict]
  }

  # Take the wires off the clock nets of every changed cell
  foreach cell $changed {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "sram clocks: [llength $changed] cells of the SRAM clocks changed"
  return [llength $changed]
}

# Write the SRAM clocks and gate groups of a stage, and judge the pins against the tolerance
# Before gives the groups' offsets before a correction, where the stage made one.
proc write_sram_clock_report {stage {before {}}} {
  global build sram_lead sram_tolerance
  set figures [register_figures]
  set target [expr {[dict get $figures mean_slow] - $sram_lead}]
  file mkdir $build/reports
  set file $build/reports/$stage.sram_clocks.rpt
  set report [open $file w]
  puts $report "# SRAM clock arrivals and clock gate groups of stage $stage, written by scripts/sram_clocks.tcl"
  puts $report [format "registers' mean arrival: slow %.3f ns, fast %.3f ns" [dict get $figures mean_slow] [dict get $figures mean_fast]]
  puts $report [format "registers' spread: slow %.3f ns, fast %.3f ns" [dict get $figures spread_slow] [dict get $figures spread_fast]]
  puts $report [format "SRAM target: %.3f ns at slow, %.2f ns ahead of the mean, within %.2f ns" $target $sram_lead $sram_tolerance]
  puts $report ""
  puts $report [format "%-28s %-16s %-14s %9s %9s %9s %9s  %s" "SRAM clock pin" "buffer" "feed" \
    "slow ns" "miss ns" "fast ns" "lead ns" "verdict"]
  set misses 0
  set iterms [sram_clock_iterms]
  foreach iterm $iterms {
    set pin [iterm_name $iterm]
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set feed [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]
    set slow [clock_arrival $pin slow]
    set fast [clock_arrival $pin fast]
    set miss [expr {$slow - $target}]
    set verdict [expr {abs($miss) <= $sram_tolerance ? "ok" : "FAIL"}]
    if {$verdict ne "ok"} { incr misses }
    puts $report [format "%-28s %-16s %-14s %9.3f %+9.3f %9.3f %9.3f  %s" $pin [[$buffer getMaster] getName] \
      [$feed getName] $slow $miss $fast [expr {[dict get $figures mean_fast] - $fast}] $verdict]
  }
  puts $report ""
  puts $report [format "%-52s %9s %9s %9s %12s %12s" "clock gate" "registers" "slow ns" "fast ns" "slow before" "fast before"]
  dict for {gate pins} [gated_groups] {
    set offsets [lmap scene {slow fast} { expr {[pins_mean $pins $scene] - [dict get $figures mean_$scene]} }]
    set line [format "%-52s %9d %+9.3f %+9.3f" [string map {\\ {}} $gate] [llength $pins] {*}$offsets]
    if {[dict exists $before $gate]} {
      append line [format " %+12.3f %+12.3f" {*}[dict get $before $gate]]
    }
    puts $report $line
  }
  puts $report ""
  if {![llength $iterms]} {
    set verdict "SRAM clocks: FAIL, no SRAM clock pin found"
  } elseif {$misses} {
    set verdict "SRAM clocks: FAIL, $misses pins more than $sram_tolerance ns from the target"
  } else {
    set verdict "SRAM clocks: every pin within $sram_tolerance ns of the target"
  }
  puts $report $verdict
  close $report
  puts "$verdict ($file)"
}
