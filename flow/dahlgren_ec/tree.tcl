# Echo canceller top clock tree

source flow/dahlgren_ec/setup.tcl
source flow/lib/macros.tcl
source scripts/clock_arrivals.tcl
source scripts/spare_cells.tcl
load_stage place

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}

# Route clock nets above the blocks, so that estimates price the H-tree on TopMetal1 and TopMetal2
# Clock nets that reach no register or block take the clock range: the trunk,
# the bar and the spine's upper tree.
set_routing_layers -signal Metal2-TopMetal2 -clock TopMetal1-TopMetal2
set block [ord::get_db_block]
set db [ord::get_db]

# Place a cell on the row nearest to y that spans x, on the nearest site to x, and fix it
proc place_on_row {inst x y {status FIRM}} {
  set block [ord::get_db_block]
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x_dbu < [$box xMin] || $x_dbu + $width > [$box xMax]} continue
    set distance [expr {$y_dbu < [$box yMin] ? [$box yMin] - $y_dbu : max(0, $y_dbu - [$box yMax] + 1)}]
    if {$distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no row at $x $y for [$inst getName]"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x_site [expr {[$box xMin] + round(double($x_dbu - [$box xMin]) / $site) * $site}]

  # Step aside from a tree cell placed before on the same row
  # The outline moves the H centre and the banks, so two tree cells can fall on one site.
  set step 0
  while {1} {
    set x_try [expr {$x_site + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
    set clear [expr {$x_try >= [$box xMin] && $x_try + $width <= [$box xMax]}]
    foreach placed $::clock_tree_boxes {
      lassign $placed x_low y_low x_high
      if {$y_low == [$box yMin] && $x_try < $x_high && $x_try + $width > $x_low} { set clear 0 }
    }
    if {$clear} break
    incr step
  }
  if {$step} {
    puts [format "clock: %s moved %.2f um along its row, clear of another tree cell" [$inst getName] \
      [ord::dbu_to_microns [expr {abs($x_try - $x_site)}]]]
  }
  lappend ::clock_tree_boxes [list $x_try [$box yMin] [expr {$x_try + $width}]]
  $inst setOrient [$best getOrient]
  $inst setLocation $x_try [$box yMin]
  $inst setPlacementStatus $status
}
set clock_tree_boxes {}

# Make a buffer that drives a new net named after it
# The net's name differs from the cell's, since a Verilog netlist can't hold both.
proc make_clock_buffer {name master input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $inst
}

# Put delay cells ahead of a clock buffer until the measured arrival reaches the target
# Each step takes the largest cell that does not overshoot, by what it added last time.
proc delay_ahead {inst stem target measure} {
  global delay_step
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [$box xMax]]
  set y [ord::dbu_to_microns [$box yMin]]
  set arrival [uplevel #0 $measure]
  set chain {}
  while {[llength $chain] < 12} {
    set missing [expr {$target - $arrival}]
    if {$missing < 0.04} break
    set chosen ""
    foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
      if {![dict exists $delay_step $cell] || [dict get $delay_step $cell] < $missing + 0.04} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} break
    set name ${stem}_[llength $chain]
    set delay [make_clock_buffer $name $chosen [[$inst findITerm A] getNet]]
    place_on_row $delay [expr {$x + 2.0}] [expr {$y + 3.78 * (1 + [llength $chain])}] PLACED
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect [$block findNet ${name}_net]
    estimate_parasitics -placement
    set before $arrival
    set arrival [uplevel #0 $measure]
    dict set delay_step $chosen [expr {$arrival - $before}]

    # Take the cell out again where it overshoots, and try the next smaller one
    if {$arrival > $target + 0.04} {
      set source [[$delay findITerm A] getNet]
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $source
      odb::dbInst_destroy $delay
      odb::dbNet_destroy [$block findNet ${name}_net]
      estimate_parasitics -placement
      puts [format "clock: %s ahead of %s overshoots to %.3f ns, taken out" $chosen [$inst getName] $arrival]
      set arrival $before
      continue
    }
    lappend chain $name
    puts [format "clock: %s ahead of %s, arrival %.3f ns against %.3f" $chosen [$inst getName] $arrival $target]
  }
  return $chain
}

# Put a buffer on every output port, and keep it through later repairs
# Sign-off wants a buffer at each switching port, also where a port meets a partition.
# The input ports have had their own buffers since placement. An output that
# placement repair had buffered already gets no new one, so its buffer is kept by hand.
buffer_ports -outputs -buffer_cell sg13g2_buf_2

# Buffer the scan outputs too, which buffer_ports leaves out as constant
# Mode func holds them at 0 through their gates with scan_en, and they switch in shift.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ([string match sg13g2_buf_* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1)} continue
  set stem [string map {[ _ ] {}} [$port getName]]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer_$stem -net_name port_buffer_${stem}_net
  puts "clock: [$port getName] buffered"
}
set port_cells {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getName] eq "clk" || $net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]] && [llength [$net getITerms]] == 1} {
      lappend port_cells [[$iterm getInst] getName]
    }
  }
}
set_dont_touch [get_cells $port_cells]
puts "clock: [llength $port_cells] port buffers kept"
legalize_around_spares
check_placement -verbose

# Find the clock port, the partitions and the engine banks
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set partitions [instances_of ec_channel 4]
set banks [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist 4]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set spine_x [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# Find the taps, the partitions' clock pins, and the H centre between them
set tap_y {}
foreach partition $partitions {
  set box [[[$block findInst $partition] findITerm clk] getBBox]
  dict set tap_y $partition [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set centre_y [expr {([tcl::mathfunc::min {*}[dict values $tap_y]] + [tcl::mathfunc::max {*}[dict values $tap_y]]) / 2}]
puts [format "clock: spine centre x %.2f, H centre y %.2f" $spine_x $centre_y]

# Find the spine's row span at the H centre for the bar ends
set spine_low inf
set spine_high -inf
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[ord::microns_to_dbu $centre_y] < [$box yMin] || [ord::microns_to_dbu $centre_y] >= [$box yMax]} continue
  if {[$box xMax] < [ord::microns_to_dbu $spine_x] || [$box xMin] > [ord::microns_to_dbu $spine_x]} continue
  set spine_low [ord::dbu_to_microns [$box xMin]]
  set spine_high [ord::dbu_to_microns [$box xMax]]
}
puts [format "clock: bar from %.2f to %.2f" $spine_low $spine_high]

# Take every sink off the port's net
set spine_sinks {}
set bank_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[$inst getName] in $banks} {
    lappend bank_pins $iterm
  } elseif {[[$inst getMaster] getName] ne "ec_channel"} {
    lappend spine_sinks $iterm
  }
}
puts "clock: [llength $spine_sinks] spine sinks, [llength $bank_pins] bank clock pins"

# Build the trunk from the port up the spine centre
# Every buffer of the H-tree is the same cell, so that each level sees the same drive.
set tree_cell sg13g2_buf_16
set row_height 3.78
set tree_width [ord::dbu_to_microns [[$db findMaster $tree_cell] getWidth]]
set core_bottom inf
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= [ord::microns_to_dbu $spine_x] && [$box xMax] >= [ord::microns_to_dbu $spine_x]} {
    set core_bottom [expr {min($core_bottom, [ord::dbu_to_microns [$box yMin]])}]
  }
}
set trunk_0 [make_clock_buffer clock_trunk_0 $tree_cell $clock_net]
place_on_row $trunk_0 [expr {$spine_x - $tree_width / 2}] [expr {$core_bottom + 0.1}]
set trunk_1 [make_clock_buffer clock_trunk_1 $tree_cell [$block findNet clock_trunk_0_net]]
place_on_row $trunk_1 [expr {$spine_x - $tree_width / 2}] [expr {($core_bottom + $centre_y) / 2}]

# Place the bar driver and the spine root at the H centre
set centre_net [$block findNet clock_trunk_1_net]
set bar [make_clock_buffer clock_bar $tree_cell $centre_net]
place_on_row $bar [expr {$spine_x - $tree_width / 2}] $centre_y
set spine [make_clock_buffer clock_spine $tree_cell $centre_net]
place_on_row $spine [expr {$spine_x - $tree_width / 2}] [expr {$centre_y + $row_height}]

# Place a leg driver for each partition at its end of the bar, one row towards its tap
set bar_net [$block findNet clock_bar_net]
foreach partition $partitions {
  set index [string index $partition end]
  set leg [make_clock_buffer clock_leg_$index $tree_cell $bar_net]
  set partition_x [ord::dbu_to_microns [[[$block findInst $partition] getBBox] xMin]]
  set leg_x [expr {$partition_x < $spine_x ? $spine_low : $spine_high - $tree_width}]
  set leg_y [expr {[dict get $tap_y $partition] > $centre_y ? $centre_y + $row_height : $centre_y - $row_height}]
  place_on_row $leg $leg_x $leg_y
  [[$block findInst $partition] findITerm clk] connect [$block findNet clock_leg_${index}_net]
}

# Hang the spine's registers and clock gates on the spine root
set spine_net [$block findNet clock_spine_net]
foreach iterm $spine_sinks {
  $iterm connect $spine_net
}

# Build the spine's tree from its root at the H centre
# Define the clock at the root for the tree builder alone, so that it balances the
# gated branches against the rest of the spine and leaves the H-tree above as it is.
# Build it for skew alone. Spending skew on timing, the builder left gated branches up
# to 0.08 ns after the spine's mean on routed wires, behind the partition registers
# that launch into them, and the skew across the domain rose by 0.04 ns.
set period [get_property [get_clocks clk] period]
delete_clock [all_clocks]
create_clock -name clk -period $period [get_pins clock_spine/X]
clock_tree_synthesis -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
  -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none -no_timing
report_cts

# Keep the spare flops from repair now that the tree holds them
spare_dont_touch 1

# Split the root's loads where the tree builder left more than the fanout limit
# Every load of the root gets one more buffer, in groups by place, so the tree stays even.
set root_net [[$spine findITerm X] getNet]
set root_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} continue
  set box [[$iterm getInst] getBBox]
  lappend root_loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$box xMin] [$box yMin]]
}
set fanout_limit 8
if {[llength $root_loads] > $fanout_limit} {
  set groups [expr {int(ceil([llength $root_loads] / double($fanout_limit)))}]
  set size [expr {int(ceil([llength $root_loads] / double($groups)))}]
  set root_loads [lsort -integer -index 2 $root_loads]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $root_loads [expr {$g * $size}] [expr {($g + 1) * $size - 1}]]
    set x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / [llength $members] / 1000.0}]
    set y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / [llength $members] / 1000.0}]
    insert_buffer -load_pins [lmap member $members { lindex $member 0 }] -buffer_cell $tree_cell \
      -buffer_name clock_spine_split -net_name clock_spine_split_net -location [list $x $y]
  }
  legalize_around_spares
  puts "clock: root loads split into $groups groups"
}

# Time the clock as built, both modes at the slow and the fast corner from here on
set ::clock_tree_built 1
time_modes {slow fast}
estimate_parasitics -placement

# Find the partitions' and the spine's mean register arrival at each corner
set scenes {slow fast}
foreach scene $scenes {
  dict set partition_mean $scene [partitions_mean $partitions $partition_views $scene]
  dict set spine_start $scene [mean_clock_arrival clk $scene]
  dict set root_start $scene [clock_arrival clock_spine/X $scene]
  puts [format "clock: %s, partitions' mean %.3f ns, spine's mean %.3f ns" $scene \
    [dict get $partition_mean $scene] [dict get $spine_start $scene]]
}

# Delay the spine's tree by a chain of clock buffers ahead of its root
# The partitions' trees are buffers and clock gates, and a chain of the same cells
# speeds up with them at the fast corner, where a chain of delay cells fell behind.
# Each step adds the cell that brings the larger relative miss of the two corners
# down the most, and the chain ends when no cell brings it down.
set chain_options {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
set chain {}
set box [$spine getBBox]
set chain_x [ord::dbu_to_microns [$box xMax]]
set chain_y [ord::dbu_to_microns [$box yMin]]
set miss [spine_miss]
while {[llength $chain] < 16} {
  set name clock_spine_delay_[llength $chain]
  set cell [make_clock_buffer $name [lindex $chain_options 0] [[$spine findITerm A] getNet]]
  place_on_row $cell [expr {$chain_x + 2.0}] [expr {$chain_y + $row_height * (1 + [llength $chain])}] PLACED
  [$spine findITerm A] disconnect
  [$spine findITerm A] connect [$block findNet ${name}_net]
  estimate_parasitics -placement
  set best ""
  set best_miss $miss
  foreach option $chain_options {
    $cell swapMaster [$db findMaster $option]
    set option_miss [spine_miss]
    if {$option_miss < $best_miss} {
      set best $option
      set best_miss $option_miss
    }
  }
  if {$best eq ""} {
    set source [[$cell findITerm A] getNet]
    [$spine findITerm A] disconnect
    [$spine findITerm A] connect $source
    odb::dbInst_destroy $cell
    odb::dbNet_destroy [$block findNet ${name}_net]
    estimate_parasitics -placement
    break
  }
  $cell swapMaster [$db findMaster $best]
  set miss $best_miss
  lappend chain $name
  puts [format "clock: %s ahead of clock_spine, larger miss %.1f%%" $best [expr {100 * $miss}]]
}
foreach scene $scenes {
  dict set spine_mean $scene [mean_clock_arrival clk $scene]
  puts [format "clock: %s, %d chain cells, spine's mean %.3f ns against the partitions' %.3f ns" $scene [llength $chain] \
    [dict get $spine_mean $scene] [dict get $partition_mean $scene]]
}
set spine_mean [dict get $spine_mean slow]

# Clock the engine banks about 0.3 ns ahead of the spine's registers at the slow corner
# A bank root at the H centre drives a buffer in each bank's capture rows, one row
# clear of the halo. The root is fed from the latest point of the delay chain that
# is early enough, and delayed from there.
set bank_advance 0.3
set delay_step {}
set bank_root [make_clock_buffer clock_banks sg13g2_buf_8 [$block findNet clock_trunk_1_net]]
place_on_row $bank_root [expr {$spine_x - $tree_width / 2}] [expr {$centre_y - $row_height}]
set bank_buffers {}
foreach iterm $bank_pins {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [$box xMin]]
  set pin_y [expr {[$inst getOrient] eq "R0" ? [ord::dbu_to_microns [$box yMin]] - 25.0 : [ord::dbu_to_microns [$box yMax]] + 25.0}]
  set name clock_bank_[llength $bank_buffers]
  set buffer [make_clock_buffer $name sg13g2_buf_8 [$block findNet clock_banks_net]]
  place_on_row $buffer $pin_x $pin_y
  $iterm connect [$block findNet ${name}_net]
  lappend bank_buffers $name
}
estimate_parasitics -placement
set bank_pin [lindex $bank_pins 0]
set bank_pin_name "[[$bank_pin getInst] getName]/[[$bank_pin getMTerm] getName]"
set branch [expr {[clock_arrival $bank_pin_name slow] - [clock_arrival clock_trunk_1/X slow]}]
set target [expr {$spine_mean - $bank_advance}]
set feed clock_trunk_1
foreach driver $chain {
  if {[clock_arrival $driver/X slow] + $branch <= $target} { set feed $driver }
}
[$bank_root findITerm A] disconnect
[$bank_root findITerm A] connect [$block findNet ${feed}_net]
estimate_parasitics -placement
set bank_chain [delay_ahead $bank_root clock_banks_delay $target [list clock_arrival $bank_pin_name slow]]
foreach iterm $bank_pins {
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "clock: bank %s at %.3f ns, %.3f ahead of the spine mean" $pin [clock_arrival $pin slow] [expr {$spine_mean - [clock_arrival $pin slow]}]]
}

# Keep the H-tree, the delay chain and the bank branch as built
set tree_cells [concat {clock_trunk_0 clock_trunk_1 clock_bar clock_spine clock_leg_0 clock_leg_1 clock_leg_2 clock_leg_3} \
  $chain clock_banks $bank_chain $bank_buffers]
set_dont_touch [get_cells $tree_cells]
set_dont_touch [get_nets [concat clk [lmap name $tree_cells { string cat $name _net }]]]

# Legalize and hand the tree to the clock stage's repairs
# Setup repair works on mode func at the slow corner alone, and the chains above need
# the fast corner as a scene, so the repairs run in a session of their own.
legalize_around_spares
check_placement -verbose
global_connect
estimate_parasitics -placement
report_clock_latency
report_modes "tree:"

save_stage tree
