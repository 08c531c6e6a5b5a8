# Paths of the overrange change at one corner

source flow/lib/kit.tcl

set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
foreach file [list $::env(NETLIST) $::env(SPEF)] {
  if {![file exists $file]} {
    puts "new paths: FAIL, missing $file"
    exit 1
  }
}
set_thread_count $::env(THREADS)
read_kit_liberty $srams
read_verilog $::env(NETLIST)
link_design ec_channel
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc constraints/ec_channel.func.sdc
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]

# Report the worst path into the flag register and into the chain's bit 2
set report $::env(REPORT)
set stream [open $report w]
close $stream
set failed 0
foreach {check delay} {setup max hold min} {
  foreach pin {spare_21_flop/D {u_chain_node.chain_out_data\[2\]$_DFF_P_/D}} {
    set endpoint [get_pins -quiet $pin]
    if {[llength $endpoint] != 1} {
      puts "new paths: FAIL, no pin $pin"
      exit 1
    }
    with_output_to_variable text {
      report_checks -path_delay $delay -to $endpoint -format full_clock_expanded -fields {slew cap} -digits 3
    }
    set stream [open $report a]
    puts $stream $text
    close $stream
    if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
      puts "new paths: FAIL, no $check slack at $pin"
      exit 1
    }
    if {$slack < 0} { set failed 1 }
    puts "new paths: $::env(CORNER) $check slack $slack ns at [get_full_name $endpoint]"
  }
}
exit $failed
