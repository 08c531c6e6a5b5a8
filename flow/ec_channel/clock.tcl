# Channel partition clock tree

source flow/ec_channel/setup.tcl
source scripts/spare_cells.tcl
load_stage place
time_setup_scene

set_routing_layers -signal Metal2-TopMetal1

# Bar latches and spare clock gates, but leave the delay cells to hold repair
# With buffers alone the hold cells into the SRAM inputs took twice the area.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set block [ord::get_db_block]

# Buffer every data port, as sign-off asks for a cell between each port and the logic
buffer_ports -inputs -outputs
buffer_test_ports clock

# Take the SRAM clock pins off the net while the register tree is built
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {A_CLK B_CLK}} {
      lappend sram_clocks $iterm
      $iterm disconnect
    }
  }
}
puts "clock tree: [llength $sram_clocks] SRAM clock pins held back"

# Build the tree with at most eight loads a buffer, the library's fanout limit
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.12 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Keep the spare flops from repair now that the tree holds them
spare_dont_touch 1

# Time against the built tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement
set mean_arrival [mean_clock_arrival clk slow]

# Return the middle of the early and late rising arrival at a pin
proc rising_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Return 1 if a net is fed from the clk port through buffers alone
proc ungated_clock_net {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Collect the ungated tree buffers that can take one more load
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![ungated_clock_net $net]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 8} continue
  set arrival [rising_arrival [[$driver getInst] getName]/X slow]
  if {$arrival eq ""} continue
  lassign [[$driver getInst] getLocation] x y
  lappend taps [list $net $arrival $x $y]
}

# Hang each SRAM clock pin on the tree about 0.3 ns ahead of the registers
# The read path binds and the address and write paths have time to spare, so an
# early SRAM clock gives the read data time and eases hold into the SRAM. Each pin
# gets a buffer of its own beside it, fed from the ungated tree net whose arrival
# with that buffer comes nearest the aim.
set sram_target [expr {$mean_arrival - 0.3}]
set sram_buffer_delay 0.13
set index 0
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {[llength [$net getITerms]] > 8} continue
    set estimate [expr {$arrival + $sram_buffer_delay + 0.00015 * $distance}]
    lappend ranked [list [expr {abs($estimate - $sram_target) + 0.0003 * $distance}] $net $arrival $distance]
  }
  if {![llength $ranked]} {
    error "clock tree: no tree net for [[$iterm getInst] getName]"
  }
  lassign [lindex [lsort -real -index 0 $ranked] 0] cost net arrival distance
  $iterm connect $net
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock_$index -net_name sram_clock_$index
  incr index
  puts [format "clock tree: %s from %s, %.3f ns at its driver, %.0f um away" $pin [$net getName] $arrival $distance]
}
puts [format "clock tree: mean register arrival %.3f ns, SRAM target %.3f ns" $mean_arrival $sram_target]

# Read the constraints again so the port budgets count from the mean arrival
read_constraints $sdc
estimate_parasitics -placement
report_clock_skew

# Repair slew and load, then setup in mode func at slow
record_repair clock design slow {
  repair_design -case_ports
}
repair_setup clock

# Check setup in both modes at both corners
# Hold is left to the route and ECO stages, whose estimates stray less at fast.
time_modes {slow fast}
estimate_parasitics -placement
check_setup_scenes clock

# Legalize
legalize_around_spares
optimize_mirroring
check_placement -verbose

# Check supplies and constraints
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints
foreach iterm $sram_clocks {
  set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts [format "clock tree: %s at %.3f ns" $pin [rising_arrival $pin slow]]
}
report_stage clock
report_modes "clock:"

save_stage clock
