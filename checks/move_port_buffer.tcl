# Placed top with one port buffer moved

# Move the buffer of one input port away from its pin's edge, into the die, so
# that the floorplan check can be seen to fail on that port.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set port $::env(PORT)
set distance $::env(DISTANCE)
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || ![llength [$bterm getBPins]]} {
  puts "move port buffer: FAIL, no placed input port $port in $::env(DATABASE)"
  exit 1
}
set loads [[$bterm getNet] getITerms]
if {[llength $loads] != 1} {
  puts "move port buffer: FAIL, $port has [llength $loads] loads, where one buffer is wanted"
  exit 1
}
set buffer [[lindex $loads 0] getInst]

# Find the pin's edge and step away from it
set die [$block getDieArea]
set pin [[lindex [$bterm getBPins] 0] getBBox]
set step [ord::microns_to_dbu $distance]
set dx 0
set dy 0
if {[$pin yMin] == [$die yMin]} {
  set dy $step
} elseif {[$pin yMax] == [$die yMax]} {
  set dy -$step
} elseif {[$pin xMin] == [$die xMin]} {
  set dx $step
} else {
  set dx -$step
}
lassign [$buffer getLocation] x y
set status [$buffer getPlacementStatus]
$buffer setPlacementStatus PLACED
$buffer setLocation [expr {$x + $dx}] [expr {$y + $dy}]
$buffer setPlacementStatus $status
write_db $::env(OUTPUT)
puts [format "move port buffer: %s of %s moved %.1f um from %.2f %.2f to %.2f %.2f in %s" \
  [$buffer getName] $port $distance [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
  [ord::dbu_to_microns [expr {$x + $dx}]] [ord::dbu_to_microns [expr {$y + $dy}]] $::env(OUTPUT)]
