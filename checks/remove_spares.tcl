# Netlist copy without the spare cells

# Take every spare cell out of a netlist for the equivalence proof. A spare flop's
# scan output is joined straight to its scan input, so the chain stays whole. The
# proof holds scan_en at 0, where no spare cell reaches an output, and the
# floorplan check holds their outputs open and each flop's Q to the scan input
# of its chain. Left in, a spare flop's reset from logic has no partner in the RTL.
# Spares in the list of used spares (third argument or USED_SPARES) are logic now
# and stay, and so does each tie that one of their inputs still reads.
source scripts/used_spares.tcl
lassign $argv source target list
if {[catch {read_used_spares [used_spares_path $list]} used]} {
  puts "remove spares: FAIL, $used"
  exit 1
}
set stream [open $source]
set text [read $stream]
close $stream
set pattern {\n\s*(\w+)\s+(spare_[0-9]+_\w+)\s*\(([^;]*)\);}

# Find the used spares and the tie nets that they read
set found {}
set read_ties {}
set start 0
while {[regexp -indices -start $start $pattern $text whole master name pins]} {
  set start [lindex $whole 1]
  set instance [string range $text {*}$name]
  if {![dict exists $used $instance]} continue
  lappend found $instance
  set listed [lindex [dict get $used $instance] 0]
  if {$listed ne [string range $text {*}$master]} {
    puts "remove spares: FAIL, $instance is a [string range $text {*}$master] in $source, listed as $listed"
    exit 1
  }
  lappend read_ties {*}[regexp -all -inline {spare_[0-9]+_low[0-9]+} [string range $text {*}$pins]]
}
foreach instance [dict keys $used] {
  if {$instance ni $found} {
    puts "remove spares: FAIL, used spare $instance is not in $source"
    exit 1
  }
}

# Take out the others
set removed 0
set bypassed 0
set kept 0
set kept_ties 0
set removed_ties {}
set start 0
while {[regexp -indices -start $start $pattern $text whole master name pins]} {
  set instance [string range $text {*}$name]
  set pins_text [string range $text {*}$pins]
  if {[dict exists $used $instance]} {
    incr kept
    set start [lindex $whole 1]
    continue
  }
  if {[regexp {\.L_LO\(\s*(\w+)\s*\)} $pins_text -> tie_net]} {
    if {$tie_net in $read_ties} {
      incr kept_ties
      set start [lindex $whole 1]
      continue
    }
    lappend removed_ties $tie_net
  }
  set replacement ""
  if {[string match *flop $instance]} {
    if {![regexp {\.Q\(([^)]*)\)} $pins_text -> output] || ![regexp {\.SCD\(([^)]*)\)} $pins_text -> input]} {
      puts "remove spares: FAIL, $instance lacks Q or SCD in $source"
      exit 1
    }
    set replacement "\n assign [string trim $output] = [string trim $input] ;"
    incr bypassed
  } elseif {[regexp {\.[XY]\(} $pins_text]} {
    puts "remove spares: FAIL, $instance drives a net in $source but is not a used spare"
    exit 1
  }
  set text [string replace $text [lindex $whole 0] [lindex $whole 1] $replacement]
  set start [lindex $whole 0]
  incr removed
}
if {!$removed} {
  puts "remove spares: FAIL, no spare cell in $source"
  exit 1
}

# Check that no cell left reads the tie of a removed one
foreach {-> net} [regexp -all -inline {\(\s*(spare_[0-9]+_low[0-9]+)\s*\)} $text] {
  if {$net in $removed_ties} {
    puts "remove spares: FAIL, $net still has a load in $source after its tie was taken out"
    exit 1
  }
}

set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "remove spares: $removed spare cells taken out of $target, $bypassed flops bypassed in their chains"
if {[dict size $used]} {
  puts "remove spares: $kept used spare cells kept, with $kept_ties ties that they read"
}
