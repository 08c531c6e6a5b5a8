# Timing views against flat timing

# Read the session and the bars
# A view must not be more than 2 ps optimistic (table interpolation) nor more than
# 20 ps pessimistic against flat timing at any pin.
set session $::env(SESSION)
set corner $::env(CORNER)
set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set optimism_ps 2.0
set pessimism_ps 20.0
set static_ports {clk scan_en test_mode}
set checks {setup max hold min}
set partitions {u_channel0 u_channel1 u_channel2 u_channel3}
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Return the rows of one session's file as a dict of pin, check and fields
# The register of the port budgets stands under #reference, pin slews under #slew.
proc read_session {file} {
  set rows {}
  set in [open $file]
  gets $in
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      #reference { dict set rows #reference [lrange $fields 1 end] }
      #native { dict set rows #native [lrange $fields 1 end] }
      #slew { dict set rows #slew [lindex $fields 1] [lrange $fields 2 end] }
      default { dict set rows pins [lindex $fields 0] [lindex $fields 2] [lrange $fields 1 end] }
    }
  }
  close $in
  return $rows
}

# Return the port group of a pin: bus bits and channel numbers dropped
proc port_group {pin} {
  set port [lindex [split $pin /] end]
  regsub {\[.*} $port {} port
  regsub {^([a-z]+)[0-9]+_} $port {\1_} port
  return $port
}

# Read the listed rows of one half and mode: pins without an arc, and known misses
# A row 'arc HALF MODE PIN CHECK reason' lets a pin have a flat path and no arc in the
# view. A row 'open HALF MODE CORNER PIN CHECK BOUND_PS reason' lists a miss that stands
# in signoff/pending; the pin stays open up to that difference and fails past it.
proc read_exceptions {file half mode corner} {
  set rows {arc {} open {}}
  set in [open $file]
  while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} continue
    set kind [lindex $line 0]
    if {$kind eq "arc"} {
      lassign $line - row_half row_mode pattern check
      set reason [join [lrange $line 5 end]]
      if {$row_half eq $half && [string match $row_mode $mode]} {
        dict lappend rows arc [list $pattern $check $reason]
      }
    } elseif {$kind eq "open"} {
      lassign $line - row_half row_mode row_corner pattern check bound
      set reason [join [lrange $line 7 end]]
      if {![string is double -strict $bound]} {
        puts "view timing: FAIL, no bound in '$line' of $file"
        exit 1
      }
      if {$row_half eq $half && [string match $row_mode $mode] && [string match $row_corner $corner]} {
        dict lappend rows open [list $pattern $check $bound $reason]
      }
    } else {
      puts "view timing: FAIL, cannot read '$line' of $file"
      exit 1
    }
  }
  close $in
  return $rows
}

# Compare one half: channel (the top on the channel's views) or top (the wrapper on the top's view)
if {$session eq "compare"} {
  set half $::env(HALF)
  set kind [expr {$half eq "channel" ? "views" : "wrapper"}]
  set tag ${half}_${mode}_$corner
  set sessions {}
  foreach name [list $kind flat] {
    set file $report_dir/[expr {$name eq "flat" ? "flat_$half" : $name}]_${mode}_$corner.pins
    if {![file exists $file]} {
      puts "view timing $tag: FAIL, no pin slacks of the $name session ($file)"
      exit 1
    }
    dict set sessions $name [read_session $file]
  }
  set listed [read_exceptions $::env(EXCEPTIONS) $half $mode $corner]
  set view_rows [dict get $sessions $kind pins]
  set flat_rows [dict get $sessions flat pins]
  set view_reference [expr {[dict exists $sessions $kind #reference] ? [dict get $sessions $kind #reference] : {}}]
  set flat_reference [expr {[dict exists $sessions flat #reference] ? [dict get $sessions flat #reference] : {}}]
  set flat_native [expr {[dict exists $sessions flat #native] ? [dict get $sessions flat #native] : {}}]
  if {![llength $flat_native]} {
    puts "view timing $tag: FAIL, the flat session names no register of its own port budgets"
    exit 1
  }

  # Check that both sessions count the port budgets from the same point
  # Flat timing reads the top's constraints with the reference of the view session, so
  # the difference of the two references is measured here and then out of every slack.
  if {[lindex $view_reference 0] ne [lindex $flat_reference 0]} {
    puts "view timing $tag: FAIL, port budgets from '[lindex $view_reference 0]' on the view and '[lindex $flat_reference 0]' flat"
    exit 1
  }
  set reference_offsets {}
  foreach index {1 2} {
    set at_view [expr {[llength $view_reference] ? [lindex $view_reference $index] : 0.0}]
    set at_flat [expr {[llength $flat_reference] ? [lindex $flat_reference $index] : 0.0}]
    if {abs($at_view - $at_flat) > 0.0005} {
      puts "view timing $tag: FAIL, the common reference arrives [format %.1f [expr {1000 * ($at_flat - $at_view)}]] ps apart"
      exit 1
    }
    lappend reference_offsets [expr {1000.0 * ([lindex $flat_native $index] - $at_view)}]
  }

  # Take the pins of this half: partition pins, or top ports
  set pins {}
  foreach pin [lsort -dictionary [dict keys $view_rows]] {
    lappend pins $pin
  }
  foreach pin [dict keys $flat_rows] {
    set is_partition [expr {[string first / $pin] >= 0}]
    if {$is_partition == ($half eq "channel") && $pin ni $pins} {
      lappend pins $pin
    }
  }
  set pins [lsort -dictionary $pins]

  # Judge each pin and check
  set rows {}
  set groups {}
  set faults {}
  set view_only {}
  set excused {}
  set open_items {}
  foreach pin $pins {
    set group [port_group $pin]
    set static [expr {$group in $::static_ports}]
    foreach {check delay} $checks {
      set view_fields [expr {[dict exists $view_rows $pin $check] ? [dict get $view_rows $pin $check] : {}}]
      set flat_fields [expr {[dict exists $flat_rows $pin $check] ? [dict get $flat_rows $pin $check] : {}}]
      lassign $view_fields view_direction - view_slack view_start view_end
      lassign $flat_fields flat_direction - flat_slack flat_start flat_end
      set direction [expr {$view_direction ne "" ? $view_direction : $flat_direction}]
      set note ""
      set difference ""
      if {$view_slack ne "" && $flat_slack ne ""} {
        set difference [expr {1000.0 * ($view_slack - $flat_slack)}]
        dict lappend groups [list $group $direction $check] $difference
        if {$difference > $optimism_ps} {
          set note "optimistic"
        } elseif {$difference < -$pessimism_ps} {
          set note "pessimistic"
        }
        if {$note ne ""} {
          foreach row [dict get $listed open] {
            lassign $row pattern row_check bound reason
            if {($pattern eq $pin || [string match $pattern $pin]) && $row_check eq $check && abs($difference) <= $bound} {
              set note "$note, open: $reason"
              lappend open_items [list $pin $check $difference $reason]
              break
            }
          }
        }
        if {$note ne "" && ![string match *open:* $note]} {
          lappend faults [list $pin $check $note $difference $view_slack $flat_slack "$view_start -> $view_end" "$flat_start -> $flat_end"]
        }
      } elseif {$flat_slack ne ""} {
        set reason ""
        foreach exception [dict get $listed arc] {
          lassign $exception pattern exception_check text
          if {($pattern eq $pin || [string match $pattern $pin]) && ($exception_check eq $check || $exception_check eq "*")} {
            set reason $text
            break
          }
        }
        if {$reason ne ""} {
          set note "no arc in the view: $reason"
          lappend excused [list $pin $check $reason]
        } else {
          set note "no arc in the view"
          lappend faults [list $pin $check $note "" "" $flat_slack "" "$flat_start -> $flat_end"]
        }
      } elseif {$view_slack ne ""} {
        set note [expr {$static ? "static" : "timed on the view only"}]
        if {!$static} { lappend view_only [list $pin $check $view_slack] }
      } else {
        set note "untimed"
      }
      set difference_text [expr {$difference eq "" ? "-" : [format %+.1f $difference]}]
      set view_text [expr {$view_slack eq "" ? "-" : [format %.4f $view_slack]}]
      set flat_text [expr {$flat_slack eq "" ? "-" : [format %.4f $flat_slack]}]
      lappend rows [list $pin $direction $check $view_text $flat_text $difference_text $note]
    }
  }
  if {![dict size $groups]} {
    puts "view timing $tag: FAIL, no pin is timed in both sessions"
    exit 1
  }

  # Describe the reference that both sessions share, and how far flat timing's own is off it
  set shared [expr {[llength $view_reference] ? "[lindex $view_reference 0] (late [lindex $view_reference 1] ns, early [lindex $view_reference 2] ns)" : "the clock's edge at the port"}]
  set reference_line [format "port budgets from %s in both sessions; flat timing's own reference %s is %+.1f ps late and %+.1f ps early off it" \
    $shared [lindex $flat_native 0] {*}$reference_offsets]

  # Sum up each port group: the largest optimism and pessimism
  set group_lines [list [format "%-16s %-6s %-5s %5s %14s %15s" group dir check pins optimism_ps pessimism_ps]]
  foreach key [lsort [dict keys $groups]] {
    set values [lsort -real [dict get $groups $key]]
    set optimism [expr {max(0.0, [lindex $values end])}]
    set pessimism [expr {max(0.0, -[lindex $values 0])}]
    lappend group_lines [format "%-16s %-6s %-5s %5d %14.1f %15.1f" {*}$key [llength $values] $optimism $pessimism]
  }

  # Write the table, the groups and the faults
  set out [open $report_dir/compare_$tag.txt w]
  puts $out "# $half half, mode $mode, corner $corner"
  puts $out "# difference = slack on the view - flat slack, in ps; the rule: at most +$optimism_ps and at least -$pessimism_ps"
  puts $out "# $reference_line"
  puts $out ""
  puts $out "# port groups"
  puts $out [join $group_lines \n]
  puts $out ""
  puts $out "# each pin"
  puts $out [format "%-34s %-6s %-5s %9s %9s %9s  %s" pin dir check view_ns flat_ns diff_ps note]
  foreach row $rows {
    puts $out [string trimright [format "%-34s %-6s %-5s %9s %9s %9s  %s" {*}$row]]
  }
  puts $out ""
  puts $out "# pins that break the rule"
  foreach fault $faults {
    lassign $fault pin check note difference view_slack flat_slack view_path flat_path
    set difference_text [expr {$difference eq "" ? "" : [format " %+.1f ps," $difference]}]
    puts $out "$pin $check:$difference_text $note (view $view_slack, flat $flat_slack)"
    puts $out "    view: $view_path"
    puts $out "    flat: $flat_path"
  }
  close $out

  # Print the groups and the verdict
  puts "view timing $tag: $reference_line"
  foreach line $group_lines {
    puts "view timing $tag: $line"
  }
  foreach item $excused {
    puts "view timing $tag: listed, no arc in the view: [join $item { }]"
  }
  foreach fault [lrange $faults 0 19] {
    lassign $fault pin check note difference
    puts "view timing $tag: [expr {$difference eq "" ? "" : [format "%+.1f ps " $difference]}]$pin $check, $note"
  }
  set summary [format "%d pins, %d pin checks compared, %d only on the view, %d listed without an arc" \
    [llength $pins] [llength [concat {*}[dict values $groups]]] [llength $view_only] [llength $excused]]
  foreach item $open_items {
    lassign $item pin check difference reason
    puts [format "view timing %s: open, listed: %s %s %+.1f ps, %s" $tag $pin $check $difference $reason]
  }
  if {[llength $faults]} {
    puts "view timing $tag: FAIL, [llength $faults] pin checks break the rule; $summary; table in $report_dir/compare_$tag.txt"
    exit 1
  }
  if {[llength $open_items]} {
    puts "view timing $tag: OPEN, [llength $open_items] pin checks break the rule as listed in signoff/pending; $summary; table in $report_dir/compare_$tag.txt"
    exit 0
  }
  puts "view timing $tag: PASS, $summary; table in $report_dir/compare_$tag.txt"
  exit 0
}

source flow/lib/kit.tcl
file mkdir $report_dir

# Load the flat design, the top on the channel's views, or a wrapper of the top's view
set inputs {}
if {$session eq "flat"} {
  # Read the top's constraints with the port budgets from the view session's reference
  # The flat design holds every register of the partitions, so its own mean arrival lies
  # elsewhere. The wrapper has no register, so the top half counts from the clock's edge.
  set half $::env(HALF)
  set source [open constraints/dahlgren_ec.$mode.sdc]
  set sdc [read $source]
  close $source
  if {$half eq "channel"} {
    set view_file $report_dir/views_${mode}_$corner.pins
    if {![file exists $view_file] || ![dict exists [read_session $view_file] #reference]} {
      puts "view timing flat $mode $corner: FAIL, no budget reference of the view session in $view_file"
      exit 1
    }
    set shared_reference [lindex [dict get [read_session $view_file] #reference] 0]
    set words "\[list -clock clk -reference_pin \[get_pins {$shared_reference}\]\]"
  } else {
    set words "\[list -clock clk\]"
  }
  if {[regsub -all {\[at_mean_arrival clk\]} $sdc $words sdc] == 0} {
    puts "view timing flat $mode $corner: FAIL, constraints/dahlgren_ec.$mode.sdc takes no budget reference"
    exit 1
  }
  set ::env(FLAT_SDC) $report_dir/flat_${half}_$mode.sdc
  set copy [open $::env(FLAT_SDC) w]
  puts $copy $sdc
  close $copy
  source checks/flat_design.tcl
  if {[llength $faults]} {
    puts "view timing flat $mode $corner: FAIL, [join $faults {, }]"
    exit 1
  }
} elseif {$session eq "views"} {
  foreach file [list $::env(NETLIST) $::env(SPEF) $::env(BLOCK_LIB)] {
    if {![file exists $file]} {
      puts "view timing views $mode $corner: FAIL, missing $file"
      exit 1
    }
  }
  set_thread_count $::env(THREADS)
  read_kit_liberty $srams [list $::env(BLOCK_LIB)]
  read_verilog $::env(NETLIST)
  link_design dahlgren_ec
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/dahlgren_ec.$mode.sdc
  set_propagated_clock [all_clocks]
} elseif {$session eq "wrapper"} {
  foreach file [list $::env(NETLIST) $::env(TOP_LIB) $::env(HANDOFF_SDC)] {
    if {![file exists $file]} {
      puts "view timing wrapper $mode $corner: FAIL, missing $file"
      exit 1
    }
  }

  # Write a wrapper with the top's ports around one instance of its view
  set netlist [open $::env(NETLIST)]
  set text [read $netlist]
  close $netlist
  if {![regexp {module dahlgren_ec\s*\(([^;]*)\);(.*?)\n\s*(wire|sg13g2|RM_|ec_channel)} $text -> port_list body]} {
    puts "view timing wrapper $mode $corner: FAIL, no module header of dahlgren_ec in $::env(NETLIST)"
    exit 1
  }
  set ports [lmap port [split $port_list ,] { string trim $port }]
  set declarations [regexp -all -inline -line {^\s*(?:input|output)\s.*;$} $body]
  if {[llength $declarations] == 0} {
    puts "view timing wrapper $mode $corner: FAIL, no port declarations of dahlgren_ec"
    exit 1
  }
  set wrapper $report_dir/wrapper.v
  set out [open $wrapper w]
  puts $out "module dahlgren_ec_wrapper ([join $ports {, }]);"
  foreach declaration $declarations {
    puts $out "  [string trim $declaration]"
  }
  puts $out "  dahlgren_ec u_top ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
  puts $out "endmodule"
  close $out

  # Read the hand-off constraints without the reference register
  # The register that the port budgets count from lies inside the view, so the wrapper
  # counts them from the clock's edge at the port, and the comparison does the same flat.
  set source [open $::env(HANDOFF_SDC)]
  set sdc [read $source]
  close $source
  set removed [regsub -all {\s-reference_pin\s+\[get_pins\s+\{[^\}]*\}\]} $sdc {} sdc]
  set copy [open $report_dir/wrapper_$mode.sdc w]
  puts $copy $sdc
  close $copy
  puts "view timing wrapper $mode $corner: $removed reference pins taken out of $::env(HANDOFF_SDC)"

  set_thread_count $::env(THREADS)
  read_kit_liberty {} [list $::env(TOP_LIB)]
  read_verilog $wrapper
  link_design dahlgren_ec_wrapper
  read_sdc $report_dir/wrapper_$mode.sdc
  set_propagated_clock [all_clocks]
} else {
  puts "view timing: FAIL, unknown session $session"
  exit 1
}
puts "view timing $session $mode $corner: design loaded"

# Name the register that the port budgets start from
set reference {}
set at [expr {[info exists outside] ? [lsearch $outside -reference_pin] : -1}]
if {$at >= 0} {
  set pin [lindex $outside $at+1]
  set reference [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  puts [format "view timing %s %s %s: port budgets from %s, clock at %.4f ns late and %.4f ns early" \
    $session $mode $corner {*}$reference]
}

# Name flat timing's own reference, the register nearest the mean clock arrival
set native {}
if {$session eq "flat"} {
  set words [at_mean_arrival clk]
  set at [lsearch $words -reference_pin]
  set pin [lindex $words $at+1]
  set native [list [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  puts [format "view timing flat %s %s: own reference %s, clock at %.4f ns late and %.4f ns early" $mode $corner {*}$native]
}

# Take the pins of the session: partition pins, top ports, or both flat
set objects {}
set half [expr {$session eq "views" ? "channel" : $session eq "wrapper" ? "top" : $half}]
if {$half eq "channel"} {
  foreach instance $partitions {
    set pins [get_pins -quiet $instance/*]
    if {![llength $pins]} {
      puts "view timing $session $mode $corner: FAIL, no pins on $instance"
      exit 1
    }
    lappend objects {*}$pins
  }
}
if {$half eq "top"} {
  lappend objects {*}[get_ports *]
}

# Take the worst path through each pin, for setup and for hold, and each pin's slew
# A path into a view ends at its pin on the view's check, and flat it runs on to the
# first flop inside, so the two slacks compare directly.
set lines [list [join {pin direction check slack startpoint endpoint} \t]]
if {[llength $reference]} {
  lappend lines [join [list #reference {*}$reference] \t]
}
if {[llength $native]} {
  lappend lines [join [list #native {*}$native] \t]
}
set timed 0
foreach object $objects {
  set name [get_full_name $object]
  if {[string match *_wrapper* $name]} continue
  set direction [get_property $object direction]
  set pin_timed 0
  foreach {check delay} $checks {
    set slack ""
    set startpoint ""
    set endpoint ""
    foreach end [find_timing_paths -through $object -path_delay $delay -group_path_count 1] {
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
  incr timed $pin_timed
  if {$session ne "wrapper" && [string first / $name] >= 0} {
    lappend lines [join [list #slew $name [get_property $object slew_max_rise] [get_property $object slew_max_fall] \
      [get_property $object slew_min_rise] [get_property $object slew_min_fall]] \t]
  }
}
if {!$timed} {
  puts "view timing $session $mode $corner: FAIL, no path through any pin"
  exit 1
}
set file $report_dir/[expr {$session eq "flat" ? "flat_$half" : $session}]_${mode}_$corner.pins
set out [open $file w]
puts $out [join $lines \n]
close $out
puts "view timing $session $mode $corner: $timed of [llength $objects] pins timed, slacks in $file"
