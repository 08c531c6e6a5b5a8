# SRAM read paths of one level

source flow/lib/kit.tcl

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set stages {floorplan place clock route eco}
set_thread_count $::env(THREADS)

# Stop on a missing input
set placed [info exists ::env(DATABASE)]
set inputs [expr {$placed ? [list $::env(DATABASE)] : [list $::env(DEF) $::env(SPEF)]}]
foreach stage $stages {
  lappend inputs $build/$stage.v flow/$level/$stage.tcl
}
foreach file [concat $inputs $::env(BLOCK_LIBS) $::env(BLOCK_LEFS)] {
  if {![file exists $file]} {
    puts "sram read paths: FAIL, missing $file"
    exit 1
  }
}

# Load a placed database on estimated wires, or sign-off's layout on its extraction
read_kit_liberty $srams $::env(BLOCK_LIBS)
if {$placed} {
  read_db $::env(DATABASE)
  read_sdc constraints/$level.func.sdc
  source $kit_platform/setRC.tcl
  estimate_parasitics -placement
  set source "placed, estimated wires"
} else {
  read_kit_lef $srams $::env(BLOCK_LEFS)
  read_def $::env(DEF)
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  source $kit_platform/setRC.tcl
  read_spef $::env(SPEF)
  set source "final, extracted wires"
}
set block [ord::get_db_block]

# Return the capacitance and transition limits of an SRAM output bus in its Liberty view
proc liberty_limits {master bus} {
  global sram_corner
  set file [open [kit_view lib ${master}_$sram_corner.lib]]
  set text [read $file]
  close $file
  if {![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
    error "$master: the Liberty view does not count capacitance in pF"
  }
  set capacitance 0.0
  set transition 0.0
  regexp {default_max_capacitance\s*:\s*"?([0-9.eE+-]+)} $text -> capacitance
  regexp {default_max_transition\s*:\s*"?([0-9.eE+-]+)} $text -> transition
  if {![regexp -indices "bus\\s*\\(\\s*$bus\\s*\\)" $text found]} {
    error "$master: no bus $bus in the Liberty view"
  }
  set start [lindex $found 0]
  set group [string range $text $start [string first timing $text $start]]
  regexp {max_capacitance\s*:\s*"?([0-9.eE+-]+)} $group -> capacitance
  regexp {max_transition\s*:\s*"?([0-9.eE+-]+)} $group -> transition
  list $capacitance $transition
}

# Return the pin, wire and total capacitance of a net in pF, the larger of rise and fall
proc net_load {net} {
  with_output_to_variable text { report_net -digits 5 $net }
  set figures {}
  foreach kind {Pin Wire Total} {
    set value 0.0
    if {[regexp "$kind capacitance: (\[0-9.eE+\]+)(-(\[0-9.eE+\]+))?" $text -> low - high]} {
      set value [expr {$high ne "" ? max($low, $high) : $low}]
    }
    lappend figures $value
  }
  return $figures
}

# Return the half perimeter in microns of the box around a net's pins
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} { return 0.0 }
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                             + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Return the routed length of a net in microns, or its span where it has no wires
proc net_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return [net_span $net] }
  ord::dbu_to_microns [$wire getLength]
}

# Return the net that a cell drives
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Return the kind of the cell behind an input pin
proc load_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_ANTENNACELL"} { return diode }
  if {[$master isBlock]} { return macro }
  set cell [get_cells [$inst getName]]
  if {[get_property $cell is_sequential]} { return register }
  if {[get_property $cell is_buffer]} { return buffer }
  if {[get_property $cell is_inverter]} { return inverter }
  return logic
}

# Read each stage's netlist once, to find the stage that first holds a cell
set stage_netlists {}
foreach stage $stages {
  set file [open $build/$stage.v]
  dict set stage_netlists $stage [read $file]
  close $file
}

# Name the commands that give new cells each prefix
# Timing-driven placement runs its own buffering, and the setup repair may pad hold.
set step_commands {
  rebuffer {repair_timing global_placement}
  split {repair_timing}
  clone {repair_timing}
  remap {repair_timing}
  hold {repair_timing}
  max_cap {repair_design global_placement}
  max_length {repair_design global_placement}
  load_slew {repair_design repair_timing global_placement}
  fanout {repair_design global_placement}
  wire {repair_design global_placement}
  input {buffer_ports}
  output {buffer_ports}
}

# Return the first stage whose netlist holds a cell, and that stage's command lines that make its kind
proc trace_step {name} {
  global stages stage_netlists step_commands level
  regsub {[0-9]+$} $name {} prefix
  set stage ""
  foreach candidate $stages {
    set text [dict get $stage_netlists $candidate]
    if {[string first " $name (" $text] >= 0 || [string first " \\$name (" $text] >= 0} {
      set stage $candidate
      break
    }
  }
  if {$stage eq "" || ![dict exists $step_commands $prefix]} {
    return [list $stage {}]
  }
  set file [open flow/$level/$stage.tcl]
  set lines [split [read $file] \n]
  close $file
  set found {}
  set number 0
  foreach line $lines {
    incr number
    set words [regexp -inline -all {\S+} $line]
    set command [lindex $words 0]
    if {$command ni [dict get $step_commands $prefix]} continue
    if {$command eq "global_placement" && "-timing_driven" ni $words} continue
    lappend found [list flow/$level/$stage.tcl:$number [string trim $line]]
  }
  list $stage $found
}

# Return the value of an option on the command lines of a step, or a default
proc step_option {lines option default} {
  foreach entry $lines {
    set words [regexp -inline -all {\S+} [lindex $entry 1]]
    set index [lsearch -exact $words $option]
    if {$index >= 0} { return [lindex $words [expr {$index + 1}]] }
  }
  return $default
}

# Move a buffer's loads onto the read net, time that, and put them back
# The figures come from placement estimates, since the net without the buffer was
# never routed. The buffer stays in the design with its output open.
proc without_buffer {pin_name read_net buffer} {
  set input ""
  foreach iterm [$buffer getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] eq $read_net} { set input $iterm }
  }
  set driven [output_net $buffer]
  set moved {}
  foreach iterm [$driven getITerms] {
    if {[$iterm getIoType] eq "INPUT"} { lappend moved $iterm }
  }
  set pin [get_pins $pin_name]
  estimate_parasitics -placement
  set with_slack [get_property $pin slack_max]

  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $read_net
  }
  $input disconnect
  estimate_parasitics -placement
  set read_net_name [$read_net getName]
  set figures [dict create with_slack $with_slack \
    load [lindex [net_load $read_net_name] 2] span [net_span $read_net] \
    slew [get_property $pin slew_max] slack [get_property $pin slack_max] \
    hold_slack [get_property $pin slack_min] \
    fanout [llength [lsearch -all -inline [lmap iterm [$read_net getITerms] { $iterm getIoType }] INPUT]]]

  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $driven
  }
  $input connect $read_net
  return $figures
}

# Report every read pin, and trace each buffer or inverter on one
set found 0
set buffered_total 0
set faults {}
set limits {}
set inserted {}
foreach cell [lsort [lmap object [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] { get_full_name $object }]] {
  incr found
  set inst [$block findInst $cell]
  set master [[$inst getMaster] getName]
  set paths [find_timing_paths -from [get_cells $cell] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "sram read paths: FAIL, no read path from $cell"
    exit 1
  }
  set path [lindex $paths 0]
  set between {}
  foreach point [lrange [get_property $path points] 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend between [get_property [get_cells -of_objects $pin] ref_name]
    }
  }

  set read_pins 0
  set open_pins 0
  set buffered 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { lappend outputs [list [[$iterm getMTerm] getName] $iterm] }
  }
  foreach entry [lsort -dictionary -index 0 $outputs] {
    set iterm [lindex $entry 1]
    set pin_name "$cell/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    set loads {}
    if {$net ne "NULL"} {
      set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
    }
    if {![llength $loads]} {
      incr open_pins
      continue
    }
    incr read_pins
    set bus [lindex [split [[$iterm getMTerm] getName] {[}] 0]
    if {![dict exists $limits $master $bus]} {
      dict set limits $master $bus [liberty_limits $master $bus]
    }
    lassign [dict get $limits $master $bus] cap_limit slew_limit
    set pin [get_pins $pin_name]
    set total_cap [lindex [net_load [$net getName]] 2]
    set slack [get_property $pin slack_max]

    # Name the first cells and follow a buffer to what it drives
    set first {}
    set cells_on_pin {}
    foreach load $loads {
      set kind [load_kind $load]
      set load_name [[$load getInst] getName]
      set entry "$kind $load_name ([[[$load getInst] getMaster] getName])"
      if {$kind in {buffer inverter}} {
        lappend cells_on_pin [$load getInst]
        set behind {}
        set driven [output_net [$load getInst]]
        if {$driven ne "NULL"} {
          foreach next [$driven getITerms] {
            if {[$next getIoType] ne "INPUT"} continue
            lappend behind "[load_kind $next] [[$next getInst] getName]"
          }
        }
        append entry " to [join $behind {, }]"
      } elseif {$kind in {logic macro}} {
        lappend faults "$pin_name drives $kind $load_name"
      }
      lappend first $entry
    }
    puts [format "read pin %s net %s: %s; %.4f pF over %.0f um, slew %.3f ns, slack %.3f ns" \
      $pin_name [$net getName] [join $first {; }] $total_cap [net_length $net] \
      [get_property $pin slew_max] $slack]
    if {[llength $cells_on_pin]} {
      incr buffered
      foreach buffer $cells_on_pin {
        set out_net [output_net $buffer]
        set with_load [expr {$total_cap + [lindex [net_load [$out_net getName]] 2]}]
        set with_length [expr {[net_length $net] + [net_length $out_net]}]
        lappend inserted [list $pin_name $net $buffer $cap_limit $slew_limit $with_load $with_length $slack]
      }
    }
  }
  incr buffered_total $buffered

  puts [format "sram read path %s %s: slack %.3f ns to %s, cells between: %s; %d of %d read pins buffered, %d open" \
    $level $cell [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [expr {[llength $between] ? [join $between {, }] : "none"}] $buffered $read_pins $open_pins]
}
if {!$found} {
  puts "sram read paths: FAIL, no SRAM in $level"
  exit 1
}

# Give each buffer the step that inserted it and the figures behind it
# Its reason is a limit of the read pin that the net would break without it, or a
# slack below the margin of the step that inserted it.
foreach entry $inserted {
  lassign $entry pin_name net buffer cap_limit slew_limit with_load with_length with_timed
  set name [$buffer getName]
  set master [[$buffer getMaster] getName]
  lassign [trace_step $name] stage lines
  set figures [without_buffer $pin_name $net $buffer]
  dict with figures {}

  set cap_margin [step_option $lines -cap_margin 0]
  set slew_margin [step_option $lines -slew_margin 0]
  set setup_margin [step_option $lines -setup_margin 0]
  set hold_margin [step_option $lines -hold_margin 0]
  set reasons {}
  if {$cap_limit > 0 && $load > $cap_limit * (1 - $cap_margin / 100.0)} {
    lappend reasons [format "max_capacitance %.3f pF: load %.4f pF over %.0f um of wire" $cap_limit $load $span]
  }
  if {$slew_limit > 0 && $slew > $slew_limit * (1 - $slew_margin / 100.0)} {
    lappend reasons [format "max_transition %.3f ns: slew %.3f ns over %.0f um of wire" $slew_limit $slew $span]
  }
  if {$slack < $setup_margin && $slack < $with_slack} {
    lappend reasons [format "setup: estimated slack %.3f ns without it, %.3f ns with it, margin %.3f ns" \
      $slack $with_slack $setup_margin]
  }
  if {[string match hold* $name] && $hold_slack < $hold_margin} {
    lappend reasons [format "hold: slack %.3f ns without it, margin %.3f ns" $hold_slack $hold_margin]
  }

  if {$stage eq ""} {
    set step "no stage netlist holds it"
  } elseif {![llength $lines]} {
    set step "$stage stage, no command of the stage makes $name"
  } else {
    set commands [lmap line $lines { string cat [lindex $line 1] " (" [lindex $line 0] ")" }]
    set step "$stage stage, [join $commands { or }]"
  }
  set with [format "with it %.4f pF over %.0f um, slack %.3f ns" $with_load $with_length $with_timed]
  set without [format "without it on estimated wires %.4f pF over %.0f um, slew %.3f ns, slack %.3f ns, fanout %d" \
    $load $span $slew $slack $fanout]
  set reason [expr {[llength $reasons] ? [join $reasons {; }] : "none"}]
  puts [format "sram read buffer %s: %s (%s), %s; %s; %s; limits %.3f pF, %.3f ns; reason: %s" \
    $pin_name $name $master $step $with $without $cap_limit $slew_limit $reason]
  if {![llength $reasons]} {
    lappend faults "$name at $pin_name has no reason"
  }
  if {$stage eq "" || ![llength $lines]} {
    lappend faults "$name at $pin_name has no traced step"
  }
}

if {[llength $faults]} {
  set shown [join [lrange $faults 0 4] {, }]
  if {[llength $faults] > 5} { append shown " and [expr {[llength $faults] - 5}] more" }
  puts "sram read paths: FAIL, [llength $faults] faults of $level: $shown"
  exit 1
}
if {$buffered_total} {
  puts "sram read paths: $found SRAMs of $level, $source, $buffered_total read pins buffered, each for a traced reason"
} else {
  puts "sram read paths: $found SRAMs of $level, $source, no read pin buffered"
}
