# Netlist copy without the spare cells

# Take every spare cell out of a netlist for the equivalence proof. A spare flop's
# scan output is joined straight to its scan input, so the chain stays whole. The
# proof holds scan_en at 0, where no spare cell reaches an output, and the
# floorplan check holds their outputs open and each flop's Q to the scan input
# of its chain. Left in, a spare flop's reset from logic has no partner in the RTL.
lassign $argv source target
set stream [open $source]
set text [read $stream]
close $stream

set removed 0
set bypassed 0
set pattern {\n\s*(\w+)\s+(spare_[0-9]+_\w+)\s*\(([^;]*)\);}
while {[regexp -indices $pattern $text whole master name pins]} {
  set pins_text [string range $text {*}$pins]
  set replacement ""
  if {[string match *flop [string range $text {*}$name]]} {
    if {![regexp {\.Q\(([^)]*)\)} $pins_text -> output] || ![regexp {\.SCD\(([^)]*)\)} $pins_text -> input]} {
      puts "remove spares: FAIL, [string range $text {*}$name] lacks Q or SCD in $source"
      exit 1
    }
    set replacement "\n assign [string trim $output] = [string trim $input] ;"
    incr bypassed
  }
  set text [string replace $text [lindex $whole 0] [lindex $whole 1] $replacement]
  incr removed
}
if {!$removed} {
  puts "remove spares: FAIL, no spare cell in $source"
  exit 1
}

set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "remove spares: $removed spare cells taken out of $target, $bypassed flops bypassed in their chains"
