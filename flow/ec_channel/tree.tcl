# Channel partition clock tree

source flow/ec_channel/setup.tcl
source scripts/spare_cells.tcl
source scripts/sram_clocks.tcl
load_stage place
time_modes {slow fast}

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
# In the mission grade the builder leaves the data paths out: timed against them it
# tried skew on purpose and kept none, and its tree took nine levels where eight
# serve, 0.11 mW more of the channel's workload power. Its leaves aim at 100 ps at the
# registers, the slew that the timed trees reached; at the libraries' own 83.6 ps the
# untimed tree took sg13g2_buf_8 for most leaves. The speed grade's skew limit of
# 0.25 ns needs the timed tree: untimed, its registers spread over 0.27 ns instead of
# 0.16 ns (1% to 99%), and the skew across the domain read 0.311 ns.
set tree_options {-sink_clustering_size 8 -max_skew 0.12 -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}}
if {![info exists ::env(GRADE)] || $::env(GRADE) != 150} {
  lappend tree_options -no_timing -max_slew 0.1
}
clock_tree_synthesis {*}$tree_options

# Move the root buffer to the free site nearest the clk pin
# The tree builder can leave the root far inside the partition, 720 um from the pin in
# the mission grade. A timing view lumps the wire from the pin into one pin capacitance,
# which left the slow and typical views about 4 ps optimistic.
set clk_port [$block findBTerm clk]
set root_loads {}
foreach iterm [[$clk_port getNet] getITerms] {
  if {[$iterm getIoType] eq "INPUT"} { lappend root_loads [$iterm getInst] }
}
if {[llength $root_loads] != 1} {
  error "clock tree: the clk port drives [llength $root_loads] cells, not one root buffer"
}
set root [lindex $root_loads 0]
set pin_box [[lindex [$clk_port getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set root_width [[$root getMaster] getWidth]
set root_height [[$root getMaster] getHeight]
lassign [iterm_centre [$root findITerm A]] root_x root_y
set distance_before [distance_um $pin_x $pin_y $root_x $root_y]

# Collect what occupies each row's height
set obstacles {}
foreach inst [$block getInsts] {
  if {$inst eq $root || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set left [$box xMin]
  set bottom [$box yMin]
  set right [$box xMax]
  set top [$box yMax]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    set left [expr {$left - [$halo xMin]}]
    set bottom [expr {$bottom - [$halo yMin]}]
    set right [expr {$right + [$halo xMax]}]
    set top [expr {$top + [$halo yMax]}]
  }
  lappend obstacles [list $left $bottom $right $top]
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Search every row for the nearest gap on the site grid
set wanted [expr {$pin_x - $root_width / 2}]
set best {}
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set row_bottom [$row_box yMin]
  if {[$row_box yMax] - $row_bottom < $root_height} continue
  set row_distance [expr {abs($row_bottom + $root_height / 2 - $pin_y)}]
  if {[llength $best] && $row_distance >= [lindex $best 0]} continue
  set spans {}
  foreach obstacle $obstacles {
    lassign $obstacle left bottom right top
    if {$top <= $row_bottom || $bottom >= $row_bottom + $root_height} continue
    if {$right <= [$row_box xMin] || $left >= [$row_box xMax]} continue
    lappend spans [list $left $right]
  }
  set site_width [$row getSpacing]
  set row_left [lindex [$row getOrigin] 0]
  set row_right [expr {$row_left + [$row getSiteCount] * $site_width}]
  set gap_left $row_left
  foreach span [lsort -integer -index 0 [concat $spans [list [list $row_right $row_right]]]] {
    lassign $span left right
    set gap_right [expr {min($left, $row_right)}]
    set lowest [expr {$row_left + (($gap_left - $row_left + $site_width - 1) / $site_width) * $site_width}]
    set highest [expr {$row_left + (($gap_right - $root_width - $row_left) / $site_width) * $site_width}]
    if {$highest >= $lowest} {
      set x [expr {$row_left + round(double($wanted - $row_left) / $site_width) * $site_width}]
      set x [expr {max($lowest, min($highest, $x))}]
      set distance [expr {abs($x + $root_width / 2 - $pin_x) + $row_distance}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $x $row_bottom [$row getOrient]]
      }
    }
    set gap_left [expr {max($gap_left, $right)}]
  }
}
if {![llength $best]} {
  error "clock tree: no free site for the root buffer [$root getName]"
}

# Place the root there and report the distance
lassign $best distance x y orient
$root setOrient $orient
$root setLocation $x $y
$root setPlacementStatus PLACED
lassign [iterm_centre [$root findITerm A]] root_x root_y
puts [format "clock tree: root buffer %s moved to (%.2f, %.2f) um, %.1f um from the clk pin, was %.1f um" \
  [$root getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [distance_um $pin_x $pin_y $root_x $root_y] $distance_before]

# Keep the spare flops from repair now that the tree holds them
spare_dont_touch 1

# Time against the built tree from here on
set ::clock_tree_built 1
estimate_parasitics -placement

# Bring the clock gate groups to the registers' mean
report_gated_groups "clock tree, before:"
set group_offsets [balance_gated_groups $group_threshold]
report_gated_groups "clock tree, after:"

# Hang the SRAM clock pins on feeds of their own, ahead of the registers
set mean_arrival [mean_clock_arrival clk slow]
set sram_target [expr {$mean_arrival - $sram_lead}]
hang_sram_clocks $sram_clocks $sram_target
puts [format "clock tree: mean register arrival %.3f ns, SRAM target %.3f ns" $mean_arrival $sram_target]

# Legalize and hand the tree to the clock stage's repairs
# Setup repair works on mode func at the slow corner alone, and the gate groups above
# need the fast corner as a scene, so the repairs run in a session of their own.
estimate_parasitics -placement
report_clock_skew
legalize_around_spares
check_placement -verbose
global_connect
estimate_parasitics -placement
write_sram_clock_report tree $group_offsets
report_modes "tree:"

save_stage tree
