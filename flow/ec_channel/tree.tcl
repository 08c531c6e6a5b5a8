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
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.12 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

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
