# Echo canceller top setup

set design dahlgren_ec
set build $::env(BUILD_DIR)
set sdc constraints/dahlgren_ec.func.sdc
set shift_sdc constraints/dahlgren_ec.shift.sdc
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist}
set partition_views [file dirname $build]/ec_channel/abstract

source flow/lib/kit.tcl
source flow/lib/stage.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/lib/modes.tcl
source flow/lib/repairs.tcl

# Price period over area in setup repair
# At the default price the repair took back each step on the speed grade's reset paths
# into the partitions as not worth its area, and left them 0.26 ns under their 0.3 ns
# margin at the ECO stage. Setup repair now works on the paths under their margins
# alone, so the higher price buys time only there.
source tools/layout_hooks.tcl
set area_per_period 10

set_thread_count $::env(THREADS)
read_kit_liberty $srams $partition_views/ec_channel_$kit_role.lib

# Leave the hold of the partitions' inputs to the partitions, in both modes
# Each partition holds its own inputs within its port budgets, and a hold cell for
# them would stand in the spine, far from the pin.
proc skip_partition_input_hold {partition_cells} {
  foreach mode {func shift} {
    set_mode $mode
    set_false_path -hold -to [get_pins -of_objects $partition_cells -filter "direction == input"]
  }
  set_mode func
}

# Balance the spine's chain against the partitions at both corners, then the banks' chain
# The clock stage sets the chains on placement estimates, which price the H-tree's top
# metal and the spine's tree differently from routed wires, so each later stage that
# repairs hold first swaps the chain cells on its own wires. The banks stay about
# 0.3 ns ahead of the spine at the slow corner.
proc balance_spine {label} {
  global scenes partition_mean spine_start root_start partition_views
  set partitions [instances_of ec_channel 4]
  set scenes {slow fast}
  foreach scene $scenes {
    dict set partition_mean $scene [partitions_mean $partitions $partition_views $scene]
    dict set spine_start $scene [mean_clock_arrival clk $scene]
    dict set root_start $scene [clock_arrival clock_spine/X $scene]
    puts [format "%s %s, partitions' mean %.3f ns, spine's mean %.3f ns" $label $scene \
      [dict get $partition_mean $scene] [dict get $spine_start $scene]]
  }
  set chain_options {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}
  balance_chain [lsort -dictionary [lmap cell [get_cells -quiet clock_spine_delay_*] { get_full_name $cell }]] $chain_options spine_miss
  foreach scene $scenes {
    dict set spine_mean $scene [mean_clock_arrival clk $scene]
    puts [format "%s %s, spine's mean %.3f ns against the partitions' %.3f ns" $label $scene \
      [dict get $spine_mean $scene] [dict get $partition_mean $scene]]
  }

  set spine_slow [dict get $spine_mean slow]
  set bank_pin [lindex [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist 4] 0]/A_CLK
  balance_chain [lsort -dictionary [lmap cell [get_cells -quiet clock_banks_delay_*] { get_full_name $cell }]] \
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} \
    [list apply {{pin target} { expr {abs([clock_arrival $pin slow] - $target)} }} $bank_pin [expr {$spine_slow - 0.3}]]
  puts [format "%s banks %.3f ns ahead of the spine at slow" $label [expr {$spine_slow - [clock_arrival $bank_pin slow]}]]
}
