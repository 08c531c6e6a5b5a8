# Scan chain stitch by location

set block [ord::get_db_block]
set db [ord::get_db]

# Return the centre of an instance in microns
proc scan_centre {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the centre of a port's first pin in microns
proc scan_port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in a serpentine of an even number of stripes, starting at the end nearest the entry
proc scan_serpentine {flops entry_x entry_y} {
  if {![llength $flops]} { return {} }
  set points {}
  foreach inst $flops {
    lappend points [list $inst {*}[scan_centre $inst]]
  }
  set ys [lmap point $points { lindex $point 2 }]
  set low [tcl::mathfunc::min {*}$ys]
  set high [tcl::mathfunc::max {*}$ys]
  set span [expr {max($high - $low, 1.0)}]
  set xs [lmap point $points { lindex $point 1 }]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], 1.0)}]
  set stripes [expr {max(2, 2 * int(round(sqrt($span * [llength $flops] / $width) / 4.0)))}]
  set step [expr {$span / $stripes}]
  set from_top [expr {abs($entry_y - $high) < abs($entry_y - $low)}]
  set from_west [expr {abs($entry_x - [tcl::mathfunc::min {*}$xs]) < abs($entry_x - [tcl::mathfunc::max {*}$xs])}]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set members {}
    foreach point $points {
      set index [expr {min($stripes - 1, int(([lindex $point 2] - $low) / $step))}]
      if {$from_top} { set index [expr {$stripes - 1 - $index}] }
      if {$index == $stripe} { lappend members $point }
    }
    set eastward [expr {($stripe % 2 == 0) == $from_west}]
    set members [lsort -real -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    foreach point $members { lappend order [lindex $point 0] }
  }
  return $order
}

# Return the net on an instance pin, making one if the pin has none
proc scan_output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the cells of a net that nothing reads any more, and their own unread drivers
proc scan_sweep {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      if {[$iterm getIoType] eq "OUTPUT" && $other ne $net} return
      if {[$iterm getIoType] eq "INPUT"} { lappend inputs $other }
    }
    puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach input $inputs { scan_sweep $input }
  }
  odb::dbNet_destroy $net
}

# Add a lockup latch that holds the chain's last bit through the high phase
proc scan_lockup {name data_net clock_net} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dllrq_1] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] ${name}_tie]
  set high [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm L_HI] connect $high
  [$latch findITerm RESET_B] connect $high
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  return $latch
}

# Gate a scan output with scan_en, so that it is constant in functional mode
proc scan_output_gate {name data_net enable_net} {
  set gate [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_and2_1] $name]
  [$gate findITerm A] connect $data_net
  [$gate findITerm B] connect $enable_net
  return $gate
}

# Collect the scan flops and the hardened partitions
set flops {}
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} { lappend flops $inst }
  if {[$master isBlock] && [$master findMTerm {scan_in[0]}] ne "NULL"} { lappend partitions $inst }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
puts "scan stitch: [llength $flops] flops, $chains chains, [llength $partitions] partitions"

# Share the flops out among the chains
# With partitions, each flop goes to the nearest partition's two chains; without,
# the chains take the die in horizontal slices from north to south.
set groups [dict create]
for {set chain 0} {$chain < $chains} {incr chain} { dict set groups $chain {} }
if {[llength $partitions]} {
  set near [dict create]
  set per_partition [expr {$chains / [llength $partitions]}]
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set best 0
    set best_distance inf
    foreach partition $partitions {
      lassign [scan_centre $partition] px py
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$distance < $best_distance} { set best_distance $distance; set best [lsearch $partitions $partition] }
    }
    dict lappend near $best $inst
  }
  for {set p 0} {$p < [llength $partitions]} {incr p} {
    set members [expr {[dict exists $near $p] ? [dict get $near $p] : {}}]
    set members [lsort -real -index 1 [lmap inst $members { list $inst {*}[scan_centre $inst] }]]
    set size [expr {int(ceil([llength $members] / double($per_partition)))}]
    for {set j 0} {$j < $per_partition} {incr j} {
      dict set groups [expr {$p * $per_partition + $j}] \
        [lmap point [lrange $members [expr {$j * $size}] [expr {($j + 1) * $size - 1}]] { lindex $point 0 }]
    }
  }
} else {
  set members [lsort -real -decreasing -index 2 [lmap inst $flops { list $inst {*}[scan_centre $inst] }]]
  set size [expr {int(ceil([llength $members] / double($chains)))}]
  for {set chain 0} {$chain < $chains} {incr chain} {
    dict set groups $chain [lmap point [lrange $members [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]] { lindex $point 0 }]
  }
}

# Wire each chain from its scan_in port through its flops and its partition to its scan_out port
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  lassign [scan_port_centre $in_port] entry_x entry_y
  set net [[$block findBTerm $in_port] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    [$block findBTerm $in_port] connect $net
  }
  set order [scan_serpentine [dict get $groups $chain] $entry_x $entry_y]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    set net [scan_output_net $inst Q]
  }
  if {[llength $partitions]} {
    set partition [lindex $partitions [expr {$chain / $per_partition}]]
    set pin [expr {$chain % $per_partition}]

    # Gate the partition's scan input with scan_en, so that it stays 0 in functional mode as in the RTL
    set entry_gate [scan_output_gate "scan_entry_gate_$chain" $net $scan_enable]
    set net [scan_output_net $entry_gate X]
    [$partition findITerm "scan_in\[$pin\]"] disconnect
    [$partition findITerm "scan_in\[$pin\]"] connect $net
    set net [scan_output_net $partition "scan_out\[$pin\]"]
    set ending "[$partition getName]/scan_out\[$pin\]"
  } else {
    set latch [scan_lockup "scan_lockup_$chain" $net $clock_net]
    set net [scan_output_net $latch Q]
    set ending "lockup latch"
  }
  set gate [scan_output_gate "scan_out_gate_$chain" $net $scan_enable]
  set net [scan_output_net $gate X]
  set port [$block findBTerm $out_port]
  set constant [$port getNet]
  $port disconnect
  $port connect $net
  # Rename a tie net that still feeds flops, since it carries the port's name
  if {$constant ne "NULL"} {
    set loads [lsearch -all -inline -not [lmap iterm [$constant getITerms] { $iterm getIoType }] OUTPUT]
    if {[llength $loads]} {
      $constant rename "scan_tie_$chain"
    } else {
      scan_sweep $constant
    }
  }
  puts "scan stitch: chain $chain, [llength $order] flops, ends at $ending"
}
