# Final layout with one false repair entry

set level $::env(LEVEL)
set fault $::env(FAULT)
set lists $::env(REPAIR_LISTS)
set snapshot_dir $::env(SNAPSHOT_DIR)
set output_dir $::env(OUTPUT_DIR)

proc stop {message} {
  global level fault
  puts "repair path fault: $level $fault FAIL, $message"
  exit 1
}

if {$fault ni {setup hold constant}} { stop "unknown fault" }
foreach file [list $::env(DATABASE) $::env(SPEF) {*}$lists] {
  if {![file exists $file]} { stop "missing $file" }
}

# Work on copies of the snapshots, beside which a fault may write one of its own
file mkdir $output_dir/snapshots
foreach file [glob -nocomplain $snapshot_dir/*.before] {
  file copy -force $file $output_dir/snapshots/[file tail $file]
}
set snapshot_dir $output_dir/snapshots

# Collect the listed cells and the snapshots of each kind
set listed [dict create]
set snapshots [dict create]
foreach file $lists {
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign $line stage kind change cell master from scene slack cause snapshot
    dict set listed $cell 1
    dict set snapshots $snapshot $kind
  }
  close $source
}

# Return a snapshot's largest margin and its endpoints under their margins, by scene
# Each line gives the endpoint's margin after its slack, or the first line one for all.
proc read_snapshot {name} {
  global snapshot_dir
  set source [open $snapshot_dir/$name]
  set lines [split [read $source] \n]
  close $source
  set margin -
  regexp {^# margin (-?[0-9.]+)$} [lindex $lines 0] -> margin
  set largest [expr {$margin eq "-" ? 0.0 : $margin}]
  set under [dict create]
  foreach line $lines {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign $line scene object value line_margin
    if {$line_margin eq ""} { set line_margin $margin }
    if {![string is double -strict $value] || ![string is double -strict $line_margin]} continue
    set largest [expr {max($largest, $line_margin)}]
    if {$value < $line_margin} { dict set under $scene $object $value }
  }
  list $largest $under
}

# Pick the snapshot of a kind with the fewest endpoints under their margins, a hold
# snapshot of a hold repair rather than one of setup repair's own mending at zero
proc pick_snapshot {kind} {
  global snapshots
  set best {}
  dict for {name entry_kind} $snapshots {
    if {$entry_kind ne $kind} continue
    lassign [read_snapshot $name] largest under
    if {$kind eq "hold" && $largest == 0.0} continue
    set count 0
    dict for {scene names} $under { incr count [dict size $names] }
    if {$kind ne "design" && !$count} continue
    if {![llength $best] || $count < [lindex $best 1]} { set best [list $name $count] }
  }
  if {![llength $best]} { return "" }
  lindex $best 0
}

set ::clock_tree_built 1
source flow/$level/setup.tcl
read_db $::env(DATABASE)
source $kit_platform/setRC.tcl
time_modes {slow fast}
file mkdir $output_dir
read_mode_spefs $::env(SPEF) $output_dir/${level}_final
set block [ord::get_db_block]

# Return the worst slack through a pin in a scene, or an empty string
proc worst_through {pin delay scene} {
  set paths [find_timing_paths -through $pin -path_delay $delay -scenes $scene]
  if {![llength $paths]} { return "" }
  get_property [lindex $paths 0] slack
}

switch $fault {
  setup {
    # Upsize a logic cell with over 1 ns of late slack in every scene, whose output,
    # input nets and driven cells reach no endpoint that the snapshot lists under its margin
    # A level whose setup repair never ran gets a snapshot that lists its worst
    # endpoint at slow under a margin 0.1 ns above its slack.
    set snapshot [pick_snapshot setup]
    if {$snapshot eq ""} {
      set worst [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
      set endpoint [get_full_name [get_property $worst endpoint]]
      set slack [get_property $worst slack]
      set snapshot eco.90.setup.before
      set output [open $snapshot_dir/$snapshot w]
      puts $output "# Setup snapshot for the fault, written by checks/repair_path_fault.tcl"
      puts $output [list slow $endpoint [format %.4f $slack] [format %.3f [expr {$slack + 0.1}]] fault]
      close $output
      puts [format "repair path fault: no setup snapshot, %s lists %s at %.3f ns under a margin of %.3f ns" \
        $snapshot $endpoint $slack [expr {$slack + 0.1}]]
    }
    lassign [read_snapshot $snapshot] largest under
    set targets [lmap name [dict keys [dict get $under slow]] { get_pins -quiet $name }]
    set chosen {}
    foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_(nand2|nor2|and2|or2|inv|buf))_1$} $master -> family]} continue
      if {[dict exists $listed [$inst getName]] || [regexp {^spare|\\} [$inst getName]]} continue
      set pin [lindex [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
      if {$pin eq "" || [llength [get_property $pin clocks]]} continue
      set slacks [lmap scene [scene_names] { worst_through $pin max $scene }]
      if {"" in $slacks || [tcl::mathfunc::min {*}$slacks] <= 1.0} continue
      if {[llength $targets] && [llength [find_timing_paths -through $pin -to $targets -path_delay max -scenes slow]]} continue

      # Skip a cell that the check could pass for loading a late net or driving a late cell
      set near {}
      foreach input [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net ne ""} { lappend near {*}[get_pins -quiet -of_objects $net -filter "direction == output"] }
      }
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set load_cell [get_cells -quiet -of_objects $load]
        if {$load_cell ne ""} { lappend near {*}[get_pins -quiet -of_objects $load_cell -filter "direction == output"] }
      }
      if {[llength $targets] && [llength $near]
          && [llength [find_timing_paths -through $near -to $targets -path_delay max -scenes slow]]} continue
      set chosen [list $inst $master ${family}_2 [tcl::mathfunc::min {*}$slacks]]
      break
    }
    if {![llength $chosen]} { stop "no cell with over 1 ns of late slack" }
    lassign $chosen inst from to slack
    $inst swapMaster [[ord::get_db] findMaster $to]
    set endpoint [lindex [dict keys [dict get $under slow]] 0]
    set names [list [$inst getName]]
    set entries [list [list [lindex [split $snapshot .] 0] setup resized [$inst getName] $to $from slow \
      [dict get $under slow $endpoint] $endpoint $snapshot]]
    puts [format "repair path fault: %s upsized from %s to %s, worst late slack %.3f ns, listed in %s" \
      [$inst getName] $from $to $slack $snapshot]
  }
  hold {
    # Pick a register data pin with over 0.3 ns of hold slack in every scene
    set snapshot [pick_snapshot hold]
    if {$snapshot eq ""} { stop "no hold snapshot to list the fault under" }
    set chosen {}
    foreach pin [get_pins -quiet [lmap cell [all_registers -edge_triggered] { string cat [get_full_name $cell]/D }]] {
      set slacks [lmap scene [scene_names] { worst_through $pin min $scene }]
      if {"" in $slacks || [tcl::mathfunc::min {*}$slacks] <= 0.3} continue
      set chosen [list $pin [tcl::mathfunc::min {*}$slacks]]
      break
    }
    if {![llength $chosen]} { stop "no register data pin with over 0.3 ns of hold slack" }
    lassign $chosen pin slack
    set endpoint [get_full_name $pin]
    set register [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set data [$register findITerm D]
    set net [$data getNet]

    # Insert the two delay cells in series before the pin
    set master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    lassign [$register getLocation] x y
    set names {}
    set previous $net
    foreach index {0 1} {
      set name repair_fault_hold_$index
      set cell [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      [$cell findITerm A] connect $previous
      [$cell findITerm X] connect $output
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set previous $output
      lappend names $name
    }
    $data disconnect
    $data connect $previous
    set entries [lmap name $names {
      list [lindex [split $snapshot .] 0] hold added $name sg13g2_dlygate4sd3_1 - fast \
        [format %.4f $slack] $endpoint $snapshot
    }]
    puts [format "repair path fault: %s delayed by two delay cells, worst hold slack %.3f ns before them, listed in %s" \
      $endpoint $slack $snapshot]
  }
  constant {
    # Put a buffer before one load of the first net of test_mode's buffer tree, from the
    # port buffer's net down, that no design snapshot lists over or near a slew or
    # capacitance limit
    # A net at such a limit may take a repeater, so it makes no fault. A buffer before
    # one load splits no fanout.
    set port [$block findBTerm test_mode]
    if {$port eq "NULL"} { stop "no port test_mode" }
    set design_listed [dict create]
    dict for {name kind} $snapshots {
      if {$kind ne "design"} continue
      set source [open $snapshot_dir/$name]
      foreach line [split [read $source] \n] {
        if {[string trim $line] eq "" || [string match #* $line]} continue
        if {[regexp {(^|[ /])(slew|capacitance)($|[ /])} [lindex $line 2]]} {
          dict set design_listed [lindex $line 1] limit
        } elseif {[regexp {(^|[ /])(fanout|fanout_near|tie_fanout)($|[ /])} [lindex $line 2]] &&
                  ![dict exists $design_listed [lindex $line 1]]} {
          dict set design_listed [lindex $line 1] fanout
        }
      }
      close $source
    }
    set net NULL
    set queue {}
    foreach iterm [[$port getNet] getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend queue [[$inst findITerm X] getNet] }
    }
    while {[llength $queue]} {
      set queue [lassign $queue candidate]
      if {$candidate eq "NULL"} continue
      set listed_as [expr {[dict exists $design_listed [$candidate getName]] ? [dict get $design_listed [$candidate getName]] : ""}]
      if {$listed_as ne "limit" && [llength [$candidate getITerms]] > 1} {
        set net $candidate
        break
      }
      foreach iterm [$candidate getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        lappend queue [[$inst findITerm X] getNet]
      }
    }
    if {$net eq "NULL"} { stop "every net of test_mode's buffer tree is listed at a slew or capacitance limit" }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { stop "[$net getName] has no driver" }
    set loads [expr {[llength [$net getITerms]] - 1}]

    set snapshot [pick_snapshot design]
    if {$snapshot eq ""} { stop "no design snapshot to list the fault under" }
    set name repair_fault_test_mode
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
    set output [odb::dbNet_create $block ${name}_net]
    set moved ""
    foreach iterm [lsort -command {apply {{a b} { string compare [[$a getInst] getName] [[$b getInst] getName] }}} [$net getITerms]] {
      if {[$iterm isOutputSignal] || $moved ne ""} continue
      set moved [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    lassign [$driver getLocation] x y
    $buffer setLocation $x [expr {$y + [[$driver getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
    set names [list $name]
    set entries [list [list [lindex [split $snapshot .] 0] design added $name sg13g2_buf_1 - slow fanout \
      [$net getName] $snapshot]]
    puts "repair path fault: $name inserted before $moved, one of the $loads loads of [$net getName], driven by [$driver getName], listed in $snapshot"
  }
}
write_db $output_dir/final.odb

# Copy the lists and append the entries to the list of their stage
file mkdir $output_dir/lists
foreach file $lists {
  file copy -force $file $output_dir/lists/[file tail $file]
}
foreach entry $entries {
  set file $output_dir/lists/[lindex $entry 0].repairs
  if {![file exists $file]} { stop "no list of stage [lindex $entry 0]" }
  set output [open $file a]
  puts $output $entry
  close $output
}
set output [open $output_dir/cells.txt w]
puts $output "# Cells of the $fault fault of $level, written by checks/repair_path_fault.tcl"
puts $output [join $names \n]
close $output
puts "repair path fault: $level $fault, [llength $entries] entries appended to the lists in $output_dir/lists"
