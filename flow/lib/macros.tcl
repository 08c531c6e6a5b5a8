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
