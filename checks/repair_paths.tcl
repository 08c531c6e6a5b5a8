# Repaired cells against their recorded causes

set level $::env(LEVEL)
set database $::env(DATABASE)
set nominal $::env(SPEF)
set lists $::env(REPAIR_LISTS)
set snapshot_dir $::env(SNAPSHOT_DIR)
set report_file $::env(REPORT)
set work_dir [file dirname $report_file]

proc stop {message} {
  global level
  puts "repair paths: $level FAIL, $message"
  exit 1
}

# Check the inputs
if {![llength $lists]} { stop "no repair lists given" }
foreach file [list $database $nominal {*}$lists] {
  if {![file exists $file]} { stop "missing $file" }
}

# Read the lists in stage order
# Each line: stage kind change cell master from scene slack cause snapshot
set order {}
set rows [dict create]
set design_cells [dict create]
set listed_added [dict create]
foreach file $lists {
  set source [open $file]
  set number 0
  foreach line [split [read $source] \n] {
    incr number
    if {[string trim $line] eq "" || [string match #* $line]} continue
    if {[catch {llength $line} count] || $count != 10} {
      stop "unreadable line $number of $file: $line"
    }
    lassign $line stage kind change cell master from scene slack cause snapshot
    set readable [expr {$kind in {design setup hold} && $change in {added resized}
      && ($change eq "added") == ($from eq "-")
      && [regexp {^[a-z]+\.[0-9]+\.(design|setup|hold)\.before$} $snapshot -> snapshot_kind]
      && $snapshot_kind eq $kind && [string match $stage.* $snapshot]}]
    if {$readable && $kind ne "design" && $scene ne "-"} {
      set readable [string is double -strict $slack]
    }
    if {$readable && $scene eq "-"} {
      set readable [expr {$slack eq "-" && $cause eq "-"}]
    }
    if {!$readable} { stop "unreadable line $number of $file: $line" }
    if {![dict exists $rows $cell]} { lappend order $cell }
    dict lappend rows $cell [dict create stage $stage kind $kind change $change master $master from $from \
      scene $scene slack $slack cause $cause snapshot $snapshot]
    if {$kind eq "design"} { dict set design_cells $cell 1 }
    if {$change eq "added"} { dict set listed_added $cell 1 }
  }
  close $source
}
puts "repair paths: $level, [llength $order] cells listed in [llength $lists] lists"

# Take each cell's last addition, else its last resize
# A buffer that a later repair reuses on another net is listed again as added there.
set entries [dict create]
foreach cell $order {
  set chosen {}
  foreach row [dict get $rows $cell] {
    if {[dict get $row change] eq "added" || ![llength $chosen] || [dict get $chosen change] ne "added"} {
      set chosen $row
    }
  }
  dict set entries $cell $chosen
}

# Read every snapshot that a listed cell names
# A setup or hold snapshot lists scene, endpoint, slack, margin and path group a line,
# or scene, endpoint and slack under a first line "# margin M" that holds for all. A
# design snapshot lists scene, net and the kinds of limit.
set snapshots [dict create]
set listed_nets [dict create]
foreach cell $order {
  foreach row [dict get $rows $cell] {
    set name [dict get $row snapshot]
    if {[dict exists $snapshots $name]} continue
    set file $snapshot_dir/$name
    if {![file exists $file]} { stop "missing snapshot $file" }
    set source [open $file]
    set lines [split [read $source] \n]
    close $source
    set design [string match *.design.before $name]
    set margin -
    regexp {^# margin (-?[0-9.]+)$} [lindex $lines 0] -> margin
    set values [dict create]
    set number 0
    foreach line $lines {
      incr number
      if {[string trim $line] eq "" || [string match #* $line]} continue
      if {[catch {llength $line} count]} { set count 0 }
      if {$design && $count == 3} {
        lassign $line scene object value
        dict set values $scene $object [list $value -]
        if {[regexp {(^|[ /])(slew|capacitance)($|[ /])} $value]} {
          dict set listed_nets $object limit
        } elseif {[regexp {(^|[ /])(fanout|fanout_near|tie_fanout)($|[ /])} $value] && ![dict exists $listed_nets $object]} {
          dict set listed_nets $object fanout
        }
      } elseif {!$design && $count == 5 && [string is double -strict [lindex $line 2]]
                && [string is double -strict [lindex $line 3]]} {
        lassign $line scene object value line_margin
        dict set values $scene $object [list $value $line_margin]
      } elseif {!$design && $count == 3 && $margin ne "-" && [string is double -strict [lindex $line 2]]} {
        lassign $line scene object value
        dict set values $scene $object [list $value $margin]
      } else {
        stop "unreadable line $number of $file: $line"
      }
    }
    dict set snapshots $name [dict create margin $margin values $values]
  }
}
puts "repair paths: $level, [dict size $snapshots] snapshots read"

# Time the final layout in both modes at both corners on its own extraction
# The constraints are read as the ECO stage reads them: first for the stage, then for
# mode func, and those of mode shift once the slow corner holds the extraction that
# the stage started from. The port delays count from the register that the
# constraints pick near the mean clock arrival when they are read, and read in
# another order or on other wires they pick another register (33 ps earlier at the
# mission top's scan inputs, 1 to 7 ps at the speed top's in mode shift).
set ::clock_tree_built 1
source flow/$level/setup.tcl
read_db $database
read_constraints $sdc
source $kit_platform/setRC.tcl
time_setup_scene
set stage_start [file dirname $nominal]/eco_before.spef
if {![file exists $stage_start]} { stop "missing $stage_start" }
read_mode_spefs $stage_start $work_dir/${level}_eco_before
time_modes {slow fast}
read_mode_spefs $nominal $work_dir/${level}_final
report_modes "repair paths: $level,"
set block [ord::get_db_block]

# Return the pin or port of an endpoint name, or nothing
proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  return $pin
}

# Return a snapshot's endpoints in a scene, all of them or those under their margins
# Endpoints that the final database no longer has are counted for the summary.
proc snapshot_targets {snapshot scene under} {
  global snapshots target_cache unresolved
  set key [list $snapshot $scene $under]
  if {[info exists target_cache($key)]} { return $target_cache($key) }
  set targets {}
  if {[dict exists $snapshots $snapshot values $scene]} {
    dict for {name entry} [dict get $snapshots $snapshot values $scene] {
      lassign $entry value margin
      if {$under && $value >= $margin} continue
      set object [endpoint_object $name]
      if {$object eq ""} {
        dict set unresolved $snapshot $name 1
        continue
      }
      lappend targets $object
    }
  }
  set target_cache($key) $targets
}

# Return the scenes that a snapshot lists
proc snapshot_scenes {snapshot} {
  global snapshots
  dict keys [dict get $snapshots $snapshot values]
}

# Return a snapshot's value of an endpoint or net in a scene, or -
proc before_value {snapshot scene name} {
  global snapshots
  if {[dict exists $snapshots $snapshot values $scene $name]} {
    return [lindex [dict get $snapshots $snapshot values $scene $name] 0]
  }
  return -
}

# Return the margin of an endpoint in a snapshot
# An endpoint that the snapshot does not list takes the snapshot's one margin, or else
# the largest that it gives in the scene.
proc endpoint_margin {snapshot scene name} {
  global snapshots
  if {[dict exists $snapshots $snapshot values $scene $name]} {
    return [lindex [dict get $snapshots $snapshot values $scene $name] 1]
  }
  set margin [dict get $snapshots $snapshot margin]
  if {$margin ne "-" || ![dict exists $snapshots $snapshot values $scene]} { return $margin }
  tcl::mathfunc::max {*}[lmap entry [dict values [dict get $snapshots $snapshot values $scene]] { lindex $entry 1 }]
}

# Return the paths through pins to targets, one for each endpoint
proc paths_to {pins targets delay scene} {
  if {![llength $targets] || ![llength $pins]} { return {} }
  find_timing_paths -through $pins -to $targets -path_delay $delay -scenes $scene \
    -group_path_count 10000 -endpoint_path_count 1
}

proc output_pins {cell} {
  get_pins -quiet -of_objects $cell -filter "direction == output"
}

# Return the endpoint with the least slack before the repair among paths, with that
# slack and its margin
proc least_before {paths snapshot scene} {
  set best {}
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set before [before_value $snapshot $scene $name]
    if {$before eq "-"} continue
    if {![llength $best] || $before < [lindex $best 1]} {
      set best [list $name $before [endpoint_margin $snapshot $scene $name]]
    }
  }
  return $best
}

# Return the scenes to judge a cell in: its recorded one, else every scene of its snapshot
proc judged_scenes {entry} {
  set scene [string trimleft [dict get $entry scene] -]
  if {$scene ne ""} { return [list $scene] }
  snapshot_scenes [dict get $entry snapshot]
}

# Judge a setup cell: a late path to an endpoint that the snapshot lists under its margin
proc judge_setup {cell entry} {
  set snapshot [dict get $entry snapshot]
  set pins [output_pins $cell]
  if {![llength $pins]} { return [list fail - - - "no output pin" "no output pin"] }
  foreach scene [judged_scenes $entry] {
    set found [least_before [paths_to $pins [snapshot_targets $snapshot $scene 1] max $scene] $snapshot $scene]
    if {[llength $found]} {
      lassign $found name before margin
      return [list pass $scene $before $margin "late path to $name" {}]
    }
  }
  # Take a cell that loads a late net, up through cells that the repairs added: a
  # buffer or a copy that takes loads off the net serves the path on it
  global listed_added
  set drivers {}
  set cells [list $cell]
  for {set level 0} {$level < 4 && [llength $cells]} {incr level} {
    set next {}
    foreach current $cells {
      foreach input [get_pins -quiet -of_objects $current -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend drivers $driver
          set upstream [get_cells -quiet -of_objects $driver]
          if {$upstream ne "" && [dict exists $listed_added [get_full_name $upstream]]} { lappend next $upstream }
        }
      }
    }
    set cells $next
  }
  foreach scene [judged_scenes $entry] {
    set found [least_before [paths_to $drivers [snapshot_targets $snapshot $scene 1] max $scene] $snapshot $scene]
    if {[llength $found]} {
      lassign $found name before margin
      return [list pass $scene $before $margin "loads a late net to $name" {}]
    }
  }

  # Take a cell that drives a late cell, whose edge it sharpens through a side input
  set driven {}
  foreach pin $pins {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
      set load_cell [get_cells -quiet -of_objects $load]
      if {$load_cell ne ""} { lappend driven {*}[output_pins $load_cell] }
    }
  }
  foreach scene [judged_scenes $entry] {
    set found [least_before [paths_to $driven [snapshot_targets $snapshot $scene 1] max $scene] $snapshot $scene]
    if {[llength $found]} {
      lassign $found name before margin
      return [list pass $scene $before $margin "drives a late cell to $name" {}]
    }
  }

  set scene [lindex [judged_scenes $entry] 0]
  set found [least_before [paths_to $pins [snapshot_targets $snapshot $scene 0] max $scene] $snapshot $scene]
  if {[llength $found]} {
    lassign $found name before margin
    return [list fail $scene $before $margin [format "no late path to an endpoint under its margin, nearest %s at %.4f ns before the repair against %s" \
      $name $before $margin] "no late path to an endpoint under its margin, nearest one listed above it"]
  }
  if {[catch {find_timing_paths -through $pins -path_delay max -scenes $scene} worst]} { set worst {} }
  if {[llength $worst]} {
    return [list fail $scene - - [format "no late path to an endpoint of the snapshot, worst now %s at %.4f ns" \
      [get_full_name [get_property [lindex $worst 0] endpoint]] [get_property [lindex $worst 0] slack]] \
      "no late path to an endpoint of the snapshot"]
  }
  return [list fail $scene - - "on no late path in scene $scene" "on no late path"]
}

# Judge a resized hold cell: an early path to an endpoint under the margin
proc judge_hold_resize {cell entry} {
  set snapshot [dict get $entry snapshot]
  set pins [output_pins $cell]
  if {![llength $pins]} { return [list fail - - - "no output pin" "no output pin"] }
  foreach scene [judged_scenes $entry] {
    set found [least_before [paths_to $pins [snapshot_targets $snapshot $scene 1] min $scene] $snapshot $scene]
    if {[llength $found]} {
      lassign $found name before margin
      return [list pass $scene $before $margin "early path to $name" {}]
    }
  }
  set reason "no early path to an endpoint under its margin"
  return [list fail [lindex [judged_scenes $entry] 0] - - $reason $reason]
}

# Return the arrival at a pin on a path
proc point_arrival {path pin_name} {
  foreach point [get_property $path points] {
    if {[get_full_name [get_property $point pin]] eq $pin_name} { return [get_property $point arrival] }
  }
  return {}
}

# Return the mode's other scene at the same corner set, slow and fast
proc corner_scenes {scene} {
  if {[string match shift_* $scene]} { return {shift_slow shift_fast} }
  return {slow fast}
}

# Return the slack without a chain on a path, its slack less the chain's delay on it
proc slack_without {path input output} {
  set start [point_arrival $path $input]
  set end [point_arrival $path $output]
  if {$start eq "" || $end eq ""} { return "" }
  expr {[get_property $path slack] - ($end - $start)}
}

# Return the path with the least slack without a chain against the endpoint's margin:
# slack without the chain, scene, endpoint, margin
proc least_without {paths scene input output snapshot} {
  set best {}
  foreach path $paths {
    set without [slack_without $path $input $output]
    if {$without eq ""} continue
    set name [get_full_name [get_property $path endpoint]]
    set margin [endpoint_margin $snapshot $scene $name]
    set excess [expr {$margin eq "-" ? $without : $without - $margin}]
    if {![llength $best] || $excess < [lindex $best 4]} {
      set best [list $without $scene $name $margin $excess]
    }
  }
  return $best
}

# Judge one hold cell of a chain on the chain's series from head to tail
# The path's slack without the chain is its slack now less the chain's delay on it,
# which must be under the endpoint's margin in the cell's own snapshot, at an endpoint
# that the snapshot lists under that margin.
proc judge_chain_cell {entry head tail} {
  set snapshot [dict get $entry snapshot]
  set input [get_full_name [lindex [get_pins -of_objects [get_cells $head] -filter "direction == input"] 0]]
  set output [get_full_name [lindex [output_pins [get_cells $tail]] 0]]
  set best {}
  foreach scene [judged_scenes $entry] {
    set paths [paths_to $output [snapshot_targets $snapshot $scene 1] min $scene]
    set found [least_without $paths $scene $input $output $snapshot]
    if {[llength $found] && (![llength $best] || [lindex $found 4] < [lindex $best 4])} { set best $found }
  }
  if {[llength $best]} {
    lassign $best without scene name margin
    set before [before_value $snapshot $scene $name]
    set corners [lmap corner [corner_scenes $scene] { format "%s %s" $corner [before_value $snapshot $corner $name] }]
    set detail [format "chain %s to %s, %s at %.4f ns without it, before %s" $head $tail $name $without [join $corners {, }]]
    if {$without < $margin} { return [list pass $scene $before $margin $detail {}] }
    return [list fail $scene $before $margin "meets hold without the $detail, against $margin" "meets hold without the chain"]
  }

  # Name the worst early path through the chain where no listed endpoint is reached
  foreach scene [judged_scenes $entry] {
    set paths [find_timing_paths -through $output -path_delay min -scenes $scene]
    set found [least_without $paths $scene $input $output $snapshot]
    if {[llength $found] && (![llength $best] || [lindex $found 0] < [lindex $best 0])} { set best $found }
  }
  set reason "chain $head to $tail reaches no endpoint under its margin in $snapshot"
  set group "chain reaches no endpoint under its margin"
  if {![llength $best]} { return [list fail [lindex [judged_scenes $entry] 0] - - $reason $group] }
  lassign $best without scene name margin
  append reason [format ", worst %s at %.4f ns without it" $name $without]
  if {$margin ne "-" && $without >= $margin} {
    append reason ", so it meets hold without the chain against $margin"
    append group ", meets hold without the chain"
  }
  list fail $scene - $margin $reason $group
}

# Return the signal nets at a cell's inputs, then at its outputs
proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
    lappend nets [$iterm getNet]
  }
  return $nets
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    lappend nets [$iterm getNet]
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Return the nets from a cell's inputs up through the given cells to the first other driver
proc traced_nets {inst through} {
  set found {}
  set seen [dict create]
  set queue [input_nets $inst]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    lappend found [$net getName]
    set driver [net_driver $net]
    if {$driver ne "NULL" && ([dict exists $through [$driver getName]] || [port_buffer_input $driver] ne "")} {
      lappend queue {*}[input_nets $driver]
    }
  }
  return $found
}

# Return the port net of a port buffer, or nothing for any other cell
# The tree stage puts a port buffer between a test port and the loads that an
# earlier repair hung on the port's net, so that net's cells trace through it.
proc port_buffer_input {inst} {
  if {![string match port_buffer_* [$inst getName]]} { return "" }
  set nets [input_nets $inst]
  if {[llength $nets] != 1 || ![llength [[lindex $nets 0] getBTerms]]} { return "" }
  return [lindex $nets 0]
}

# Return 1 where both modes hold a net at a constant
proc constant_in_modes {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    set pins [get_ports -quiet [[lindex [$net getBTerms] 0] getName]]
  } else {
    set pins {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq $net} {
        set pins [get_pins -quiet [$driver getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {$pins eq ""} { return 0 }
  foreach mode {func shift} {
    set_mode $mode
    with_output_to_variable value { report_constant $pins }
    if {![regexp {\s[01]\s*$} $value]} {
      set_mode func
      return 0
    }
  }
  set_mode func
  return 1
}

# Return the port nets that a cell drives directly or through buffers alone
# A buffer that splits a net to a port leaves the port's name on its output side, or
# on the side of a port buffer put in later beside it.
proc port_nets {inst} {
  set found {}
  set queue [list $inst]
  for {set depth 0} {$depth < 4 && [llength $queue]} {incr depth} {
    set next {}
    foreach current $queue {
      foreach net [output_nets $current] {
        if {[llength [$net getBTerms]]} { lappend found [$net getName] }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { lappend next [$iterm getInst] }
        }
      }
    }
    set queue $next
  }
  return $found
}

# Return 1 where a resize made a cell narrower, so that it loads its inputs less
proc sized_down {from to} {
  set old [[ord::get_db] findMaster $from]
  set new [[ord::get_db] findMaster $to]
  if {$old eq "NULL" || $new eq "NULL"} { return 0 }
  expr {[$new getWidth] < [$old getWidth]}
}

# Return how a cell bears on its cause net, or nothing, and the nets looked at
# A resized cell bears on the net that it drives and the nets of the cells that it
# drives, and on its input nets only where it was sized down.
proc bears_on {inst change from cause tie snapshot scene} {
  global rows
  set on {}
  if {$change eq "added" && $tie} {
    if {[string match sg13g2_tie* [net_driver_master $cause]] || [string match *tie_fanout* [before_value $snapshot $scene $cause]]} {
      set on tie
    }
    set nets [list $cause {*}[lmap net [output_nets $inst] { $net getName }]]
  } elseif {$change eq "added"} {
    set nets [traced_nets $inst $rows]
    if {$cause in $nets} {
      set on input
    } elseif {$cause in [port_nets $inst]} {
      set on port
    } else {
      foreach net [input_nets $inst] {
        foreach iterm [$net getITerms] {
          set sibling [$iterm getInst]
          if {$sibling eq $inst || [$iterm isOutputSignal]} continue
          if {[string match sg13g2_buf_* [[$sibling getMaster] getName]] && $cause in [port_nets $sibling]} { set on port }
        }
      }
    }
  } else {
    set nets {}
    foreach net [output_nets $inst] {
      lappend nets [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        foreach next [output_nets [$iterm getInst]] { lappend nets [$next getName] }
      }
    }
    if {[sized_down $from [[$inst getMaster] getName]]} {
      set nets [concat [lmap net [input_nets $inst] { $net getName }] $nets]
    }
    if {$cause in $nets} { set on resized }
  }
  list $on $nets
}

# Judge a design cell: its cause listed in its snapshot, and the cell on that net
proc judge_design {cell inst entry} {
  global snapshots listed_nets design_cells rows
  dict with entry {}
  if {$scene eq "-"} { return [list fail - - - "no cause recorded" "no cause recorded"] }
  set reasons {}
  set groups {}
  if {![dict exists $snapshots $snapshot values $scene $cause]} {
    lappend reasons "cause $cause not listed in $snapshot at $scene"
    lappend groups "cause not listed"
  }
  set tie [string match sg13g2_tie* [[$inst getMaster] getName]]
  lassign [bears_on $inst $change $from $cause $tie $snapshot $scene] on nets
  if {$on eq "" && $change eq "added" && !$tie} {
    lappend reasons "not on its cause $cause, input traces up to [lindex $nets end]"
    lappend groups "not on its cause"
  } elseif {$on eq ""} {
    lappend reasons "not on its cause $cause"
    lappend groups "not on its cause"
  }

  # Refuse a cell on a constant net that no repair found over or at a limit
  # A net that both modes hold still needs its slew, load and fanout within the limits,
  # but its length and edges cost no mode any time. A buffer that drives one load
  # splits no fanout either. Tie cells are constant by their nature and are judged as
  # ties above.
  set first [expr {$change eq "added" && !$tie ? [lindex [input_nets $inst] 0] : [lindex [output_nets $inst] 0]}]
  if {!$tie && $first ne "" && [constant_in_modes $first]} {
    set mended 0
    set repeater [expr {$change eq "added" && [llength [output_nets $inst]] == 1 &&
      [llength [[lindex [output_nets $inst] 0] getITerms]] == 2}]
    foreach net $nets {
      if {![dict exists $listed_nets $net]} continue
      if {!$repeater || [dict get $listed_nets $net] ne "fanout"} { set mended 1 }
    }
    if {!$mended} {
      lappend reasons "on [$first getName], constant in both modes and over no limit in any snapshot"
      lappend groups "on a constant net over no limit"
    }
  }
  if {[llength $reasons]} { return [list fail $scene $slack - [join $reasons {; }] [join $groups {, }]] }
  return [list pass $scene $slack - "on $cause" {}]
}

proc net_driver_master {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { return "" }
  set driver [net_driver $net]
  if {$driver eq "NULL"} { return "" }
  [$driver getMaster] getName
}

# Chain the added hold cells that drive each other directly
set hold_added [dict create]
dict for {cell entry} $entries {
  if {[dict get $entry kind] eq "hold" && [dict get $entry change] eq "added" && [$block findInst $cell] ne "NULL"} {
    dict set hold_added $cell 1
  }
}
set next_cells [dict create]
set heads {}
dict for {cell _} $hold_added {
  set inst [$block findInst $cell]
  set driver NULL
  foreach net [input_nets $inst] { set driver [net_driver $net] }
  if {$driver eq "NULL" || ![dict exists $hold_added [$driver getName]]} { lappend heads $cell }
  set following {}
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {![$iterm isOutputSignal] && [dict exists $hold_added $load]} { lappend following $load }
    }
  }
  dict set next_cells $cell $following
}

# Collect each series from a head to a tail, a cell whose output leaves the chain
set series {}
set pending [lmap head $heads { list $head }]
while {[llength $pending]} {
  set pending [lassign $pending run]
  set following [dict get $next_cells [lindex $run end]]
  set inst [$block findInst [lindex $run end]]
  set leaves 0
  foreach net [output_nets $inst] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && ![dict exists $hold_added [[$iterm getInst] getName]]} { set leaves 1 }
    }
    if {[llength [$net getBTerms]]} { set leaves 1 }
  }
  if {$leaves || ![llength $following]} { lappend series $run }
  foreach cell $following {
    if {$cell ni $run} { lappend pending [concat $run [list $cell]] }
  }
}
set chained [dict create]
foreach run $series {
  foreach cell $run { dict lappend chained $cell $run }
}
puts "repair paths: $level, [dict size $hold_added] added hold cells in [llength $heads] chains, [llength $series] series"

# Judge every cell
# Each constant test switches modes, and the timer notes every switch: silence it.
suppress_message STA 1556
set counts [dict create]
set faults {}
set report [open $report_file w]
puts $report "# Repaired cells of $level against their recorded causes, written by checks/repair_paths.tcl"
puts $report "# Slack before the repair and the endpoint's margin in ns, or for a design cell the kind of limit."
puts $report [format "%-6s %-6s %-7s %-36s %-22s %-10s %-10s %-6s %-7s %s" stage kind change cell master scene before margin verdict detail]
set judged 0
foreach cell $order {
  set entry [dict get $entries $cell]
  dict with entry {}
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    set result [list removed - - - "not in the final database" {}]
  } else {
    set lib_cell [get_cells $cell]
    switch -- $kind/$change {
      setup/added - setup/resized { set result [judge_setup $lib_cell $entry] }
      hold/resized { set result [judge_hold_resize $lib_cell $entry] }
      hold/added {
        set result {}
        foreach run [dict get $chained $cell] {
          set tried [judge_chain_cell $entry [lindex $run 0] [lindex $run end]]
          if {![llength $result] || [lindex $tried 0] eq "pass"} { set result $tried }
          if {[lindex $result 0] eq "pass"} break
        }
        if {![llength $result]} { set result [list fail - - - "in no series of hold cells" "in no series of hold cells"] }
      }
      default { set result [judge_design $cell $inst $entry] }
    }
  }
  lassign $result verdict judged_scene before margin detail group
  if {$verdict ne "removed"} { incr judged }
  if {[string is double -strict $before]} { set before [format %.4f $before] }
  puts $report [format "%-6s %-6s %-7s %-36s %-22s %-10s %-10s %-6s %-7s %s" $stage $kind $change $cell \
    [expr {$inst eq "NULL" ? $master : [[$inst getMaster] getName]}] $judged_scene $before $margin $verdict $detail]
  dict incr counts [list $level $stage $kind $verdict]
  if {$verdict eq "fail"} {
    lappend faults [list $cell $stage $kind $change $detail]
    set recorded "recorded with a cause"
    if {$scene eq "-"} {
      set recorded "recorded without a cause"
    } elseif {[string match -* $scene]} {
      set recorded "recorded $scene"
    }
    dict incr refusals "$stage $kind $change, $recorded: $group"
  }
}
close $report

# Report the counts and judge
foreach key [lsort [dict keys $counts]] {
  puts [format "repair paths: %-12s %-6s %-6s %-8s %6d" {*}$key [dict get $counts $key]]
}
if {[info exists refusals]} {
  dict for {reason count} $refusals {
    puts [format "repair paths: %5d refused, %s" $count $reason]
  }
}
if {[info exists unresolved]} {
  dict for {snapshot names} $unresolved {
    puts "repair paths: note, [dict size $names] endpoints of $snapshot are not in the final database"
  }
}
puts "repair paths: $level, every cell with its verdict in $report_file"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    lassign $fault cell stage kind change detail
    puts "repair paths: refused $cell ($stage $kind $change): $detail"
  }
  puts "repair paths: $level FAIL, [llength $faults] of $judged repaired cells refused"
  exit 1
}
puts "repair paths: $level PASS, all $judged repaired cells hold to their causes"
