# IR drop of both levels added

package require json

set limit 3.0
set drops {}
set faults {}

# Read each level's drop per supply net from its sign-off report
foreach {level path} $argv {
  if {![file exists $path]} {
    lappend faults "no sign-off report of $level ($path)"
    continue
  }
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report checks ir]} {
    lappend faults "the report of $level has no ir check"
    continue
  }
  set ir [dict get $report checks ir]
  set found 0
  foreach item [dict get $ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
    if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> percent]} {
      lappend faults "$level $net: [dict get $item text]"
      continue
    }
    puts [format "ir drop: %s %s %.3f%%" $level $net $percent]
    dict lappend drops $net $percent
    incr found
  }
  if {!$found} {
    lappend faults "the ir check of $level measured no net ([dict get $ir status])"
  }
}

# Add the levels' drops on each rail and judge the sum
set levels [expr {[llength $argv] / 2}]
dict for {net values} $drops {
  set sum [tcl::mathop::+ {*}$values]
  if {[llength $values] != $levels} {
    lappend faults "$net is measured at [llength $values] of $levels levels"
  }
  puts [format "ir drop: %s %.3f%% over both levels (at most %.1f%%)" $net $sum $limit]
  if {$sum > $limit} {
    lappend faults [format "%s %.3f%%" $net $sum]
  }
}

if {[llength $faults]} {
  puts "ir drop: FAIL ([join $faults {; }])"
  exit 1
}
puts "ir drop: PASS"
