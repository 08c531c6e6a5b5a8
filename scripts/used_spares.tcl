# Spare cells that a change has put to work

# The used-spare list is read beside the spare procedures. report_spares is replaced by
# one that takes the list and reports the used cells as logic.
source scripts/spare_cells.tcl

# Return the path of the used-spare list: an argument, else USED_SPARES, else none
proc used_spares_path {{argument ""}} {
  if {$argument ne ""} { return $argument }
  if {[info exists ::env(USED_SPARES)]} { return $::env(USED_SPARES) }
  return ""
}

# Read the spares that a metal-only change has put to work, as a dict of name to master and use
# Each line that is not blank or a comment names the instance, its master and what it
# does now. An empty path means that no spare is used.
proc read_used_spares {path} {
  global spare_prefix
  set used [dict create]
  if {$path eq ""} { return $used }
  if {![file isfile $path]} {
    error "used spares: missing list $path"
  }
  set source [open $path]
  set lines [split [read $source] \n]
  close $source
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {![regexp {^(\S+)\s+(\S+)\s+(.*\S)$} $line -> name master use]} {
      error "used spares: line $number of $path lacks an instance, a master or its use"
    }
    if {![regexp "^${spare_prefix}\\d+_\\w+$" $name]} {
      error "used spares: $name on line $number of $path is not a spare cell name"
    }
    if {[dict exists $used $name]} {
      error "used spares: $name is listed twice in $path"
    }
    dict set used $name [list $master $use]
  }
  return $used
}

# Report every group, its cells' reach over the logic rows and its share of the cell area
# Spares in the list of used spares count as logic and are listed with their use.
proc report_spares {report_file plan_dir {used_file ""}} {
  set block [ord::get_db_block]
  set used [read_used_spares [used_spares_path $used_file]]
  dict for {name entry} $used {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare cells: used spare $name is not in the design"
    }
    if {[[$inst getMaster] getName] ne [lindex $entry 0]} {
      error "spare cells: used spare $name is a [[$inst getMaster] getName], listed as [lindex $entry 0]"
    }
  }
  spare_report $report_file $plan_dir $used
}
