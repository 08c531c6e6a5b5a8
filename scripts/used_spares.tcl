# Spare cells that a change has put to work

# The used-spare list is read beside the release's spare procedures, which stay as
# they built the release; report_spares is replaced by one that lists the used cells.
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
# Spares in the list of used spares count as logic and are listed with their use. The
# reach still counts them, as the groups stand where they were placed.
proc report_spares {report_file plan_dir {used_file ""}} {
  global spare_prefix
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
  set plan_file $plan_dir/spare_reach_plan.txt
  set cells_file $plan_dir/spare_cells.txt
  set reach_file $plan_dir/spare_reach.txt
  spare_write_plan $plan_file 120.0 {}

  # Sum the areas and list the cells by group
  set cell_area 0.0
  set spare_area 0.0
  set used_area 0.0
  set groups [dict create]
  set used_groups {}
  set cells [open $cells_file w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group]} continue
    set box [$inst getBBox]
    puts $cells [format "%s %.3f %.3f %.3f %.3f" $group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {[dict exists $used [$inst getName]]} {
      set used_area [expr {$used_area + $area}]
      lappend used_groups $group
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $inst
  }
  close $cells
  puts [exec python3 scripts/spare_grid.py $plan_file $reach_file --measure $cells_file]
  set source [open $reach_file]
  lassign [read $source] group_count to_cell point_x point_y to_centre
  close $source

  # Write the summary and one line a group
  set report [open $report_file w]
  puts $report [format "spare groups %d, cells %d, area %.0f um2, %.2f%% of %.0f um2 of cells" \
    [dict size $groups] [llength [concat {*}[dict values $groups]]] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
  if {[dict size $used]} {
    puts $report [format "used spares %d, area %.0f um2, counted as logic cells" [dict size $used] $used_area]
  }
  puts $report [format "farthest logic row point %.1f um from the nearest cell of a group, at %.1f %.1f um; %.1f um from the nearest group centre" \
    $to_cell $point_x $point_y $to_centre]
  if {[dict size $used]} {
    puts $report "reach counted over all $group_count groups and their used spares, which lie in [lsort -dictionary -unique $used_groups]"
  }
  puts $report ""
  puts $report [format "%-10s %5s %9s %9s %-26s %-24s %-20s %s" group cells x y region flop_clock flop_reset flop_scan_in]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    set x_low inf
    set y_low inf
    set x_high -inf
    set y_high -inf
    set region "-"
    set flop ""
    foreach inst $members {
      set box [$inst getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
      if {[$inst getGroup] ne "NULL"} { set region [[$inst getGroup] getName] }
      if {[[$inst getMaster] isSequential]} { set flop $inst }
    }
    set clock "-"
    set reset "-"
    set scan "-"
    if {$flop ne ""} {
      set clock [string map {" " :} [spare_clock_source $flop]]
      set reset [[[$flop findITerm RESET_B] getNet] getName]
      set scan_net [[$flop findITerm SCD] getNet]
      set scan [expr {$scan_net eq "NULL" ? "open" : [$scan_net getName]}]
    }
    puts $report [format "%-10s %5d %9.2f %9.2f %-26s %-24s %-20s %s" $group [llength $members] \
      [ord::dbu_to_microns [expr {($x_low + $x_high) / 2}]] [ord::dbu_to_microns [expr {($y_low + $y_high) / 2}]] \
      $region $clock $reset $scan]
  }

  # List the used spares with their places and uses
  if {[dict size $used]} {
    puts $report ""
    puts $report [format "%-20s %-18s %9s %9s %s" used_spare master x y use]
    foreach name [lsort -dictionary [dict keys $used]] {
      set box [[$block findInst $name] getBBox]
      lassign [dict get $used $name] master use
      puts $report [format "%-20s %-18s %9.2f %9.2f %s" $name $master \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $use]
    }
  }
  close $report
  puts "spare cells: report in $report_file"
}
