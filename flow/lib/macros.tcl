# Macro queries

# Return the instances of a master, sorted by name, and check their number
proc instances_of {master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master, found [llength $found]"
  }
  return [lsort $found]
}

# Return the width and height of an instance's master in microns
proc instance_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Return the area of the standard cells in square microns
proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# Round a length up to a whole number of steps
proc snap_up {length step} {
  expr {ceil($length / $step - 1e-9) * $step}
}

# Fix every placed macro
proc fix_macros {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# Return the names of the ports that match the patterns
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Return the lowest and highest y in microns of an instance's pins that match the patterns
proc pin_span {instance patterns} {
  set low inf
  set high -inf
  foreach iterm [[[ord::get_db_block] findInst $instance] getITerms] {
    set name [[$iterm getMTerm] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set box [$iterm getBBox]
    set low [expr {min($low, [ord::dbu_to_microns [$box yMin]])}]
    set high [expr {max($high, [ord::dbu_to_microns [$box yMax]])}]
  }
  list $low $high
}

# Return the x in dbu nearest to a target where a cell of a width fits in a row, or ""
# Spans are the taken x ranges of the row, and a place beyond reach is refused.
proc free_row_place {row target width spans reach} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set candidates [list $target]
  foreach span $spans {
    lassign $span low high
    lappend candidates [expr {$low - $width}] $high
  }
  set best ""
  foreach x $candidates {
    set x [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $site)) * $site}]
    if {$x < [$box xMin] || $x + $width > [$box xMax] || abs($x - $target) > $reach} continue
    set clear 1
    foreach span $spans {
      lassign $span low high
      if {$x < $high && $low < $x + $width} { set clear 0; break }
    }
    if {$clear && ($best eq "" || abs($x - $target) < abs($best - $target))} {
      set best $x
    }
  }
  return $best
}

# Place the capture register of each SRAM read pin in a row beside that pin, and fix it
# Placed freely, a capture register is drawn towards the logic that it feeds, and repair
# then buffers the long read net. A register is wider than the pin pitch, so every other
# one takes the next row out. Returns the fixed registers for the caller to free.
proc fix_capture_registers {} {
  set block [ord::get_db_block]
  set rows [$block getRows]

  # Collect what a register may not overlap: fixed cells and placement blockages
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set fixed {}
  set missed 0
  set farthest 0
  foreach sram [$block getInsts] {
    if {![string match RM_IHPSG13_* [[$sram getMaster] getName]]} continue
    set outline [$sram getBBox]

    # Find the read pins that drive one register each, in order along the edge
    set pins {}
    foreach iterm [$sram getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
      set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isSequential]} continue
      set pin [$iterm getBBox]
      lappend pins [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
        [[lindex $loads 0] getInst]]
    }

    set index 0
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry pin_x pin_y register
      set width [[$register getMaster] getWidth]
      set target [expr {$pin_x - $width / 2}]
      set upward [expr {$pin_y - [$outline yMin] > [$outline yMax] - $pin_y}]

      # Rank the rows on the pin's side of the SRAM, within the register's region if any
      set bounds {}
      if {[$register getGroup] ne "NULL" && [[$register getGroup] getRegion] ne "NULL"} {
        set bounds [[[$register getGroup] getRegion] getBoundaries]
      }
      set ranked {}
      foreach row $rows {
        set box [$row getBBox]
        if {$upward ? [$box yMin] < [$outline yMax] : [$box yMax] > [$outline yMin]} continue
        if {[$box xMax] < $target || [$box xMin] > $target + $width} continue
        set inside [expr {![llength $bounds]}]
        foreach bound $bounds {
          if {[$box yMin] >= [$bound yMin] && [$box yMax] <= [$bound yMax]} { set inside 1 }
        }
        if {$inside} {
          lappend ranked [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}] $row]
        }
      }
      set ranked [lmap item [lsort -integer -index 0 $ranked] { lindex $item 1 }]
      set ranked [lrange $ranked 0 3]
      set first [expr {$index % 2}]
      set ranked [concat [lrange $ranked $first end] [lrange $ranked 0 [expr {$first - 1}]]]
      incr index

      # Take the nearest free place in the first row that has one
      set placed 0
      foreach row $ranked {
        set box [$row getBBox]
        set spans {}
        foreach item $taken {
          lassign $item x_low y_low x_high y_high
          if {$y_low < [$box yMax] && [$box yMin] < $y_high} { lappend spans [list $x_low $x_high] }
        }
        set x [free_row_place $row $target $width $spans [expr {2 * $width}]]
        if {$x eq ""} continue
        $register setOrient [$row getOrient]
        $register setLocation $x [$box yMin]
        $register setPlacementStatus FIRM
        lappend taken [list $x [$box yMin] [expr {$x + $width}] [$box yMax]]
        lappend fixed $register
        set distance [expr {abs($x + $width / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
        set farthest [expr {max($farthest, $distance)}]
        set placed 1
        break
      }
      if {!$placed} {
        puts "capture registers: no free place beside [$sram getName] for [$register getName]"
        incr missed
      }
    }
  }
  puts [format "capture registers: %d fixed beside their read pins, farthest %.1f um, %d left free" \
    [llength $fixed] [ord::dbu_to_microns $farthest] $missed]
  return $fixed
}
