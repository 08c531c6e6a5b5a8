# Paths of the top's repaired cells

set ::clock_tree_built 1
source flow/dahlgren_ec/setup.tcl

set database $::env(DATABASE)
set lists $::env(REPAIR_LISTS)
set report_file $::env(REPORT)
if {![llength $lists]} {
  puts "repair paths: FAIL, no repair lists given"
  exit 1
}
foreach file [list $database {*}$lists] {
  if {![file exists $file]} {
    puts "repair paths: FAIL, missing $file"
    exit 1
  }
}

# Read the layout with sign-off's two modes
read_db $database
source $kit_platform/setRC.tcl
time_modes slow

# Read every repair's cells
set entries [dict create]
foreach file $lists {
  set source [open $file]
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign $line stage kind change name master
    if {$kind ni {design setup hold} || $change ni {added resized}} {
      puts "repair paths: FAIL, unreadable line in $file: $line"
      exit 1
    }
    if {[dict exists $entries $name] && [dict get $entries $name change] eq "added"} continue
    dict set entries $name [dict create stage $stage kind $kind change $change master $master]
  }
  close $source
}
puts "repair paths: [dict size $entries] cells listed in [llength $lists] files"

# Find the paths, clocks and constants at each listed cell's outputs in each mode
set views [dict create]
foreach mode {func shift} {
  set_mode $mode
  set scene [scene_name $mode slow]
  foreach name [dict keys $entries] {
    set inst [get_cells -quiet $name]
    if {$inst eq ""} continue
    set seen {}
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      if {[llength [find_timing_paths -through $pin -path_delay max -scenes $scene]]} { lappend seen setup }
      if {[llength [find_timing_paths -through $pin -path_delay min -scenes $scene]]} { lappend seen hold }
      if {[llength [get_property $pin clocks]]} { lappend seen clock }
      with_output_to_variable value { report_constant $pin }
      if {[regexp {\s[01]\s*$} $value]} { lappend seen constant }
    }
    dict set views $name $mode [lsort -unique $seen]
  }
  puts "repair paths: mode $mode read"
}
set_mode func

# Judge each cell by the repair that added it, else by the last that resized it
# An added hold cell must delay a path with a hold check. Any other cell must lie on a
# timed path or the clock in some mode, or on a net that both modes hold constant.
# Repairs buffer such nets, scan_en's among them, for the load limits that sign-off's
# electrical check still counts there.
set counts [dict create]
set faults {}
set report [open $report_file w]
puts $report "# Repaired cells and the modes that time them, written by checks/repair_paths.tcl"
dict for {name entry} $entries {
  dict with entry {}
  set inst [get_cells -quiet $name]
  if {$inst eq ""} {
    dict incr counts "$stage $kind $change, removed later"
    continue
  }
  set func [dict get $views $name func]
  set shift [dict get $views $name shift]
  set reason ""
  if {$kind eq "hold" && $change eq "added"} {
    if {"hold" in $func} {
      set reason "func hold"
    } elseif {"hold" in $shift} {
      set reason "shift hold"
    }
  } else {
    foreach mode {func shift} {
      foreach use {setup hold clock} {
        if {$reason eq "" && $use in [set $mode]} { set reason "$mode $use" }
      }
    }
    if {$reason eq "" && "constant" in $func && "constant" in $shift} {
      set reason "constant in both modes"
    }
  }
  if {$reason eq ""} {
    set reason "UNTIMED"
    lappend faults "$name ($stage $kind $change, func: [join $func /], shift: [join $shift /])"
  }
  puts $report [list $stage $kind $change $name [get_property [get_lib_cells -of_objects $inst] name] $reason]
  dict incr counts "$stage $kind $change, $reason"
}
close $report

# Report the counts and judge
foreach key [lsort [dict keys $counts]] {
  puts [format "repair paths: %-48s %5d" $key [dict get $counts $key]]
}
puts "repair paths: every cell with its reason in $report_file"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "repair paths: untimed $fault"
  }
  puts "repair paths: FAIL, [llength $faults] repaired cells lie on no path of mode func or shift"
  exit 1
}
puts "repair paths: PASS, every repaired cell is timed in mode func or shift, or buffers a net that both hold constant"
