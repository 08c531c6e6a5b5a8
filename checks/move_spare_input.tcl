# Netlist copy with one used spare input moved

# Join the one input of a used spare gate that lies on a net to another net instead,
# so that a proof can be seen to fail on the copy. Nets are given by their plain
# names, for example u_error.magnitude[14].
source scripts/used_spares.tcl
lassign $argv source target list from to
if {[catch {read_used_spares [used_spares_path $list]} used]} {
  puts "move spare input: FAIL, $used"
  exit 1
}
set stream [open $source]
set text [read $stream]
close $stream

# Find the inputs of used spare gates on the net
set pattern {\n\s*(\w+)\s+(spare_[0-9]+_\w+)\s*\(([^;]*)\);}
set hits {}
set start 0
while {[regexp -indices -start $start $pattern $text whole master name pins]} {
  set start [lindex $whole 1]
  set instance [string range $text {*}$name]
  set cell [string range $text {*}$master]
  if {![dict exists $used $instance] || [string match sg13g2_sdf* $cell] || [string match sg13g2_tie* $cell]} continue
  set offset [lindex $pins 0]
  foreach {connection pin net} [regexp -all -indices -inline {\.(\w+)\(([^()]*)\)} [string range $text {*}$pins]] {
    set pin_name [string range $text {*}[lmap index $pin { expr {$index + $offset} }]]
    set net_name [string trim [string range $text {*}[lmap index $net { expr {$index + $offset} }]]]
    if {$pin_name in {X Y} || [string trimleft $net_name \\] ne $from} continue
    lappend hits [list $instance $pin_name [lmap index $net { expr {$index + $offset} }]]
  }
}
if {[llength $hits] != 1} {
  puts "move spare input: FAIL, [llength $hits] inputs of used spare gates on $from in $source, where exactly one is wanted"
  exit 1
}

# Join it to the other net, written as the netlist writes that net
set replacement ""
foreach form [list "\\$to " $to] {
  if {[string first "($form)" $text] >= 0 || [string first "($form )" $text] >= 0} {
    set replacement $form
    break
  }
}
if {$replacement eq ""} {
  puts "move spare input: FAIL, no pin on a net $to in $source"
  exit 1
}
lassign [lindex $hits 0] instance pin range
set text [string replace $text {*}$range $replacement]
set stream [open $target w]
puts -nonewline $stream $text
close $stream
puts "move spare input: $instance/$pin moved from $from to $to in $target"
