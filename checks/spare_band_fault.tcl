# Placed database with a flop in a port band's spare group

# Give the first group in a port band a flop as insertion builds one in the logic rows:
# data input on a tie of the group, clock, scan enable and reset on the nets of
# another spare flop, and stitched into the chain behind it. The floorplan check
# must refuse the copy on the band's flop alone.
source scripts/spare_cells.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Find the groups in port bands and a spare flop in the logic rows
set groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group]} { dict lappend groups $group $inst }
}
set target ""
set model ""
foreach group [lsort -dictionary [dict keys $groups]] {
  set members [dict get $groups $group]
  set box [[lindex $members 0] getBBox]
  set band [spare_band_at [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  set flops [lmap inst $members { expr {[[$inst getMaster] isSequential] ? $inst : [continue]} }]
  if {$band ne "-" && ![llength $flops] && $target eq ""} { set target $group }
  if {$band eq "-" && [llength $flops] && $model eq ""} { set model [lindex $flops 0] }
}
if {$target eq "" || $model eq ""} {
  puts "spare band fault: FAIL, no flopless group in a port band or no spare flop elsewhere in $::env(DATABASE)"
  exit 1
}
set members [dict get $groups $target]
set anchor [lindex $members 0]
puts "spare band fault: $target of $::env(LEVEL) takes a flop like [$model getName]"

# Join a pin to a net, also where the net is kept from repair
proc join_net {iterm net} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

# Add the flop on the group's first cell, its data input on the least loaded tie
set flop [odb::dbInst_create $block [$model getMaster] ${target}_flop]
$flop setOrient [$anchor getOrient]
$flop setLocation {*}[$anchor getLocation]
$flop setPlacementStatus FIRM
set tie_net ""
set least inf
foreach inst $members {
  if {[[$inst getMaster] getName] ne $spare_tie} continue
  set net [[$inst findITerm L_LO] getNet]
  if {[llength [$net getITerms]] < $least} {
    set least [llength [$net getITerms]]
    set tie_net $net
  }
}
join_net [$flop findITerm D] $tie_net
foreach pin {CLK SCE RESET_B} {
  join_net [$flop findITerm $pin] [[$model findITerm $pin] getNet]
}

# Stitch it into the chain behind the other flop
set chain_net [[$model findITerm Q] getNet]
set next [odb::dbNet_create $block scan_${target}_flop_Q]
foreach iterm [$chain_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  $iterm disconnect
  join_net $iterm $next
}
foreach bterm [$chain_net getBTerms] {
  $bterm disconnect
  $bterm connect $next
}
join_net [$flop findITerm SCD] $chain_net
join_net [$flop findITerm Q] $next
write_db $::env(FAULT_DATABASE)
puts "spare band fault: wrote $::env(FAULT_DATABASE)"
