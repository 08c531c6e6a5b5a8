# Hand-off constraints

source flow/lib/kit.tcl

set level $::env(LEVEL)
set mode $::env(MODE)
set source_sdc $::env(SDC)
set budget_file $::env(SDC_BUDGETS)
set spefs $::env(SPEFS)
set block_views [expr {[info exists ::env(BLOCK_VIEWS)] ? $::env(BLOCK_VIEWS) : {}}]
set roles [dict keys $spefs]

# Stop on a missing input
foreach file [list $source_sdc $::env(NETLIST) {*}[dict values $spefs] {*}[dict values $block_views]] {
  if {![file exists $file]} {
    puts "handoff sdc: FAIL, missing $file"
    exit 1
  }
}

# Load the level at every corner, each with its own views and parasitics
set_thread_count $::env(THREADS)
define_corners {*}$roles
foreach role $roles {
  lassign [dict get $kit_corners $role] cell sram
  read_liberty -corner $role [kit_view lib sg13g2_stdcell_$cell.lib]
  foreach name $::env(SRAMS) {
    read_liberty -corner $role [kit_view lib ${name}_$sram.lib]
  }
  if {[dict exists $block_views $role]} {
    read_liberty -corner $role [dict get $block_views $role]
  }
}
read_verilog $::env(NETLIST)
link_design $level
foreach role $roles {
  read_spef -corner $role [dict get $spefs $role]
}

# Read the constraints as sign-off does, with the tree built and the test controls held
set ::clock_tree_built 1
read_sdc $source_sdc
puts "handoff sdc: $level $mode read at the corners $roles"

# Split a script into its commands, comments included
proc script_commands {text} {
  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {[info complete $command]} {
      lappend commands [string range $command 0 end-1]
      set command ""
    }
  }
  return $commands
}

# Take the common indent off the lines of a body
proc dedent {body} {
  set lines [split [string trim $body \n] \n]
  set indent 1000
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    regexp {^ *} $line spaces
    set indent [expr {min($indent, [string length $spaces])}]
  }
  join [lmap line $lines { string range $line $indent end }] \n
}

# Return the body of an if command that this session takes
proc taken_branch {command} {
  set words [lrange $command 1 end]
  while {[llength $words] >= 2} {
    lassign $words condition body
    if {[uplevel #0 [list expr $condition]]} {
      return $body
    }
    set words [lrange $words 2 end]
    if {[lindex $words 0] eq "elseif"} {
      set words [lrange $words 1 end]
    } elseif {[lindex $words 0] eq "else"} {
      return [lindex $words 1]
    }
  }
  return ""
}

# Return the arrival of a clock's rising edge at a pin, midway between early and late
proc pin_arrival {pin clock role} {
  with_output_to_variable text { report_arrival -scene $role -digits 6 $pin }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no arrival of $clock at [get_full_name $pin] at the $role corner"
  }
  expr {($early + $late) / 2}
}

# Resolve the reference of a clock once, and log how far it is off the mean
set references {}
proc reference_words {clock} {
  global references roles reference_file
  if {[dict exists $references $clock]} {
    return [dict get $references $clock]
  }
  set words [at_mean_arrival $clock]
  set at [lsearch $words -reference_pin]
  if {$at < 0} {
    error "at_mean_arrival $clock gives no reference pin ($words): is the tree built?"
  }
  set pin [lindex $words $at+1]
  set name [get_full_name $pin]
  set record [open $reference_file a]
  puts $record "reference $clock $name"
  foreach role $roles {
    set mean [mean_clock_arrival $clock $role]
    set arrival [pin_arrival $pin $clock $role]
    puts [format "handoff sdc: %s at %.3f ns at the %s corner, %.1f ps from the mean of %.3f ns" \
      $name $arrival $role [expr {($arrival - $mean) * 1000}] $mean]
    puts $record [format "%s %s %.6f %.6f" $clock $role $mean $arrival]
  }
  close $record
  dict set references $clock "-clock $clock -reference_pin \[get_pins {$name}\]"
  return [dict get $references $clock]
}

# Rewrite the commands that need the sign-off installation or the flow's variables
# An if on a global variable keeps the branch that sign-off takes, since this session
# sets the same globals. The budget procedures become the resolved reference pin, and
# the clocks are propagated, as those procedures do once the tree is built.
set replaced {}
proc resolve {commands} {
  global budget_file replaced
  set lines {}
  foreach command $commands {
    set text [string trim $command]
    if {[regexp {^source\s+(\S+)$} $text -> file]} {
      if {[file normalize $file] ne [file normalize $budget_file]} {
        error "the constraints source $file, which the hand-off does not carry"
      }
      continue
    }
    if {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> variable clock]} {
      dict set replaced $variable [reference_words $clock]
      lappend lines "set_propagated_clock \[all_clocks\]"
      continue
    }
    if {[regexp {^if\s} $text] && [string is list $text] && [string match *::* [lindex $text 1]]} {
      set body [taken_branch $text]
      if {[string trim $body] ne ""} {
        lappend lines {*}[resolve [script_commands [dedent $body]]]
      }
      continue
    }
    lappend lines $command
  }
  return $lines
}

set reference_file $::env(REFERENCE)
file delete $reference_file
set file [open $source_sdc]
set original [read $file]
close $file
set lines [resolve [script_commands $original]]
set output [join $lines \n]
dict for {variable words} $replaced {
  set output [string map [list "\{*\}\$$variable" $words] $output]
}

# Check that nothing outside the file is left
foreach command [script_commands $output] {
  set text [string trim $command]
  if {[string match #* $text]} continue
  foreach pattern [list {::} {at_mean_arrival} {mean_clock_arrival} {^source\s} {\$env} {*}[lmap variable [dict keys $replaced] { string cat {\$} $variable {\M} }]] {
    if {[regexp $pattern $text]} {
      puts "handoff sdc: FAIL, unresolved in the hand-off constraints: $text"
      exit 1
    }
  }
}

# Write the copy beneath the title
set title [lindex [split $output \n] 0]
set rest [join [lrange [split $output \n] 1 end] \n]
set file [open $::env(OUTPUT) w]
puts $file $title
puts $file "# Hand-off copy of $source_sdc, with the sign-off budget reference resolved"
puts $file [string trimright $rest \n]
close $file
puts "handoff sdc: wrote $::env(OUTPUT)"
