# Stage checks

# Read the constraints and stop on a query that matches nothing
proc read_constraints {file} {
  with_output_to_variable messages { read_sdc $file }
  puts -nonewline $messages
  set unmatched [regexp -all -line {^\[WARNING STA-\d+\] .*(not found|does nothing)} $messages]
  if {$unmatched} {
    error "$file: $unmatched constraints match nothing"
  }
}

# Stop on unconstrained endpoints, loops and other setup faults of the timer
proc check_constraints {} {
  with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints -loops -generated_clocks }
  puts -nonewline $messages
  if {[regexp -line {^Warning: There (is|are) .*} $messages found]} {
    error "timing setup: $found"
  }
  puts "timing setup: every endpoint constrained"
}

# Stop on a supply pin that is on no supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are on no supply net"
  }
  puts "supply pins: all connected"
}

# Stop on a macro that is unplaced, off the grid, outside the core or on another one
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "illegal macro: $name is [$inst getPlacementStatus]"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "illegal macro: $name is off the manufacturing grid"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro: $name reaches outside the core"
      incr faults
    }
    foreach {other other_box} $macros {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "illegal macro: $name overlaps $other"
        incr faults
      }
    }
    lappend macros $name $box
  }
  if {$faults} {
    error "$faults macro faults"
  }
  puts "macros: [expr {[llength $macros] / 2}] placed legally"
}
