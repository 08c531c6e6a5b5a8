# Partition views against flat timing

# Read the session and the bar
# The clock and the test controls carry no data in mode func, so their rows are only marked.
set session $::env(SESSION)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
set static_pins {clk scan_en test_mode}
set checks {setup max hold min}
set bar_ps 10.0

# Return the slacks of one session's pin file as a dict of pin, check and fields
# The register of the port budgets stands under the key #reference.
proc read_pin_slacks {file} {
  set slacks {}
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "#reference"} {
      dict set slacks #reference [lrange $fields 1 end]
      continue
    }
    dict set slacks [lindex $fields 0] [lindex $fields 2] [lrange $fields 1 end]
  }
  close $in
  return $slacks
}

# Format a slack in ns, or a dash where no path passes
proc slack_text {slack} {
  if {$slack eq ""} { return - }
  return [format %.3f $slack]
}

# Compare the two sessions of a corner
# This step runs in plain Tcl after both timing sessions, so it stops here.
if {$session eq "compare"} {
  set references {}
  foreach kind {views flat} {
    set file $report_dir/${kind}_$corner.pins
    if {![file exists $file]} {
      puts "view timing $corner: FAIL, no pin slacks of the $kind session ($file)"
      exit 1
    }
    set slacks [read_pin_slacks $file]
    if {[dict exists $slacks #reference]} {
      dict set references $kind [dict get $slacks #reference]
      dict unset slacks #reference
    }
    set $kind $slacks
  }
  set pins [lsort -dictionary -unique [concat [dict keys $views] [dict keys $flat]]]

  # Pair each pin's slacks and mark the static, untimed and one-sided ones
  set rows {}
  set groups {}
  set findings {}
  set one_sided {}
  set worst ""
  foreach pin $pins {
    set port [lindex [split $pin /] end]
    regsub {\[.*} $port {} port
    set static [expr {$port in $static_pins}]
    foreach {check delay} $checks {
      set view_fields [expr {[dict exists $views $pin $check] ? [dict get $views $pin $check] : {}}]
      set flat_fields [expr {[dict exists $flat $pin $check] ? [dict get $flat $pin $check] : {}}]
      set direction [lindex [concat $view_fields $flat_fields] 0]
      set view_slack [lindex $view_fields 2]
      set flat_slack [lindex $flat_fields 2]
      set note [expr {$static ? "static" : ""}]
      foreach end [lrange $flat_fields 3 4] {
        if {$end ne "" && [string first / $end] < 0} { set note [string trim "$note top port"] }
      }
      set difference ""
      if {![llength $view_fields] || ![llength $flat_fields]} {
        set note [string trim "$note missing in [expr {[llength $view_fields] ? "flat" : "views"}]"]
        lappend one_sided [list $pin $check $note $view_slack $flat_slack $static]
      } elseif {$view_slack ne "" && $flat_slack ne ""} {
        set difference [expr {1000.0 * ($flat_slack - $view_slack)}]
        dict lappend groups [list $direction $check $port] $difference
        if {$worst eq "" || abs($difference) > abs([lindex $worst 0])} {
          set worst [list $difference $pin $check]
        }
        if {abs($difference) > $bar_ps} {
          lappend findings [list [expr {abs($difference)}] $difference $pin $check $view_slack $flat_slack \
            [lrange $view_fields 3 4] [lrange $flat_fields 3 4] $note]
        }
      } elseif {$view_slack ne "" || $flat_slack ne ""} {
        set note [string trim "$note timed [expr {$view_slack ne "" ? "on views" : "flat"}] only"]
        lappend one_sided [list $pin $check $note $view_slack $flat_slack $static]
      } else {
        set note [string trim "$note untimed"]
      }
      set difference_text -
      if {$difference ne ""} { set difference_text [format %+.1f $difference] }
      lappend rows [list $pin $direction $check [slack_text $view_slack] [slack_text $flat_slack] $difference_text $note]
    }
  }
  if {$worst eq ""} {
    puts "view timing $corner: FAIL, no pin is timed in both sessions"
    exit 1
  }

  # Sum up the differences of each port, over its bits and the four partitions
  set group_lines [list [format "%-6s %-5s %-16s %5s %9s %9s %9s %6s" dir check port pins min_ps median_ps max_ps over]]
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set count [llength $values]
    set median [lindex $values [expr {$count / 2}]]
    set over [llength [lsearch -all -inline -not [lmap value $values { expr {abs($value) > $bar_ps} }] 0]]
    lappend group_lines [format "%-6s %-5s %-16s %5d %+9.1f %+9.1f %+9.1f %6d" \
      {*}$key $count [lindex $values 0] $median [lindex $values end] $over]
  }

  # Write the sums, the table, then the differences over the bar, largest first
  set out [open $report_dir/compare_$corner.txt w]
  puts $out "# corner $corner, mode $::env(MODE); difference = flat slack - slack on views, in ps"
  puts $out ""
  puts $out "# differences by port"
  puts $out [join $group_lines \n]
  puts $out ""
  puts $out "# each pin"
  puts $out [format "%-34s %-6s %-5s %9s %9s %9s  %s" pin dir check views_ns flat_ns diff_ps note]
  foreach row $rows {
    puts $out [string trimright [format "%-34s %-6s %-5s %9s %9s %9s  %s" {*}$row]]
  }
  puts $out ""
  puts $out "# differences over $bar_ps ps"
  set listing {}
  foreach finding [lsort -decreasing -real -index 0 $findings] {
    lassign $finding size difference pin check view_slack flat_slack view_path flat_path note
    set line [format "%-34s %-5s %-4s views %7.3f  flat %7.3f  diff %+7.1f ps%s" \
      $pin $check $corner $view_slack $flat_slack $difference [expr {$note eq "" ? "" : "  ($note)"}]]
    lappend listing $line
    puts $out $line
    puts $out "    views: [join $view_path { -> }]"
    puts $out "    flat:  [join $flat_path { -> }]"
  }
  set lone 0
  if {[llength $one_sided]} {
    puts $out ""
    puts $out "# pins timed in one session only"
    foreach item $one_sided {
      lassign $item pin check note view_slack flat_slack static
      puts $out [format "%-34s %-5s views %7s  flat %7s  %s" $pin $check [slack_text $view_slack] [slack_text $flat_slack] $note]
      if {!$static} { incr lone }
    }
  }

  # Write where each session measures the port budgets from
  # A path from or to a top port moves with that register's clock arrival.
  set budget_line ""
  if {[dict size $references] == 2} {
    lassign [dict get $references views] view_register view_late view_early
    lassign [dict get $references flat] flat_register flat_late flat_early
    set budget_line [format "port budgets from %s on views and %s flat, clock %+.1f ps late and %+.1f ps early flat against views" \
      $view_register $flat_register [expr {1000.0 * ($flat_late - $view_late)}] [expr {1000.0 * ($flat_early - $view_early)}]]
    puts $out ""
    puts $out "# $budget_line"
  }

  lassign $worst difference pin check
  set summary [format "view timing %s: %d pins, worst difference %+.1f ps at %s (%s), %d over %g ps" \
    $corner [llength $pins] $difference $pin $check [llength $findings] $bar_ps]
  if {$lone} {
    append summary ", $lone timed in one session only"
  }
  puts $out ""
  puts $out $summary
  close $out

  # Print the sums, the findings and the summary
  foreach line $group_lines {
    puts "view timing $corner: $line"
  }
  foreach line $listing {
    puts "view timing $corner: over $bar_ps ps: $line"
  }
  foreach item $one_sided {
    lassign $item pin check note view_slack flat_slack static
    if {!$static} { puts "view timing $corner: one session only: $pin $check ($note)" }
  }
  if {$budget_line ne ""} {
    puts "view timing $corner: $budget_line"
  }
  puts $summary
  puts "view timing $corner: table in $report_dir/compare_$corner.txt"
  exit 0
}

source flow/lib/kit.tcl
file mkdir $report_dir

# Load the flat design, or the top with the channel's timing views
if {$session eq "flat"} {
  source checks/flat_design.tcl
  if {[llength $faults]} {
    puts "view timing flat $corner: FAIL, [join $faults {, }]"
    exit 1
  }
} else {
  set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
  set mode $::env(MODE)
  set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
  foreach file [list $::env(NETLIST) $::env(SPEF) {*}$::env(BLOCK_LIBS)] {
    if {![file exists $file]} {
      puts "view timing views $corner: FAIL, missing $file"
      exit 1
    }
  }
  set_thread_count $::env(THREADS)
  read_kit_liberty $srams $::env(BLOCK_LIBS)
  read_verilog $::env(NETLIST)
  link_design dahlgren_ec
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/dahlgren_ec.$mode.sdc
  set_propagated_clock [all_clocks]
}
puts "view timing $session $corner: design loaded, mode $mode"

# Name the register that the port budgets start from
# The SDC takes the register nearest the mean clock arrival, and the views hide the
# partitions' registers, so each session may measure the budgets from another one.
set reference {}
set at [expr {[info exists outside] ? [lsearch $outside -reference_pin] : -1}]
if {$at >= 0} {
  set pin [lindex $outside $at+1]
  set reference [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  puts [format "view timing %s %s: port budgets from %s, clock at %.3f ns late and %.3f ns early" \
    $session $corner {*}$reference]
}

# Take the worst path through each partition pin, for setup and for hold
# A path into a view ends at its pin on the view's check, and flat it runs on to the
# partition's first flop, so the two slacks compare directly.
set file $report_dir/${session}_$corner.pins
file delete $file
set lines [list [join {pin direction check slack startpoint endpoint} \t]]
if {[llength $reference]} {
  lappend lines [join [list #reference {*}$reference] \t]
}
set timed 0
set pin_count 0
set untimed {}
foreach instance $partitions {
  set instance_timed 0
  set pins [get_pins -quiet $instance/*]
  if {![llength $pins]} {
    puts "view timing $session $corner: FAIL, no pins on $instance"
    exit 1
  }
  foreach pin $pins {
    incr pin_count
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    set pin_timed 0
    foreach {check delay} $checks {
      set slack ""
      set startpoint ""
      set endpoint ""
      foreach end [find_timing_paths -through $pin -path_delay $delay -group_path_count 1] {
        set end_slack [get_property $end slack]
        if {![string is double -strict $end_slack]} continue
        if {$slack eq "" || $end_slack < $slack} {
          set slack $end_slack
          set startpoint [get_full_name [get_property $end startpoint]]
          set endpoint [get_full_name [get_property $end endpoint]]
        }
      }
      if {$slack ne ""} { set pin_timed 1 }
      lappend lines [join [list $name $direction $check $slack $startpoint $endpoint] \t]
    }
    incr instance_timed $pin_timed
  }
  puts "view timing $session $corner: $instance, $instance_timed of [llength $pins] pins timed"
  if {!$instance_timed} { lappend untimed $instance }
  incr timed $instance_timed
}

# Stop when no path passes a partition's pins
if {[llength $untimed]} {
  puts "view timing $session $corner: FAIL, no paths through the pins of [join $untimed {, }]"
  exit 1
}
set out [open $file w]
puts $out [join $lines \n]
close $out
puts "view timing $session $corner: $timed of $pin_count pins timed, slacks in $file"
