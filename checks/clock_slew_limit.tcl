# Clock slew limit of the constraints

# Print the tightest set_max_transition -clock_path value of the files, or nothing
set limits {}
foreach path $argv {
  set stream [open $path]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> words] && [lsearch $words -clock_path] >= 0} {
      foreach word $words {
        if {[string is double -strict $word]} { lappend limits $word }
      }
    }
  }
  close $stream
}
if {[llength $limits]} {
  puts [tcl::mathfunc::min {*}$limits]
}
