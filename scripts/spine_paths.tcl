# Worst spine paths of the placed top

source flow/lib/kit.tcl

set_thread_count $::env(THREADS)
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist}
foreach file [concat $::env(DATABASE) $::env(BLOCK_LIBS)] {
  if {![file exists $file]} {
    puts "spine paths: FAIL, missing $file"
    exit 1
  }
}

# Load the placed top on estimated wires in mode func
read_kit_liberty $srams $::env(BLOCK_LIBS)
read_db $::env(DATABASE)
read_sdc constraints/dahlgren_ec.func.sdc
source $kit_platform/setRC.tcl
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Report the worst setup path of each group
proc worst {name arguments} {
  set paths [find_timing_paths {*}$arguments -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "spine paths: FAIL, no path for $name"
    exit 1
  }
  set path [lindex $paths 0]
  puts [format "spine paths: %-34s slack %7.3f ns, %s -> %s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

foreach bank {0 1 2 3} {
  worst "bank $bank read" [list -from [get_pins u_engine.u_bank$bank.u_macro/A_DOUT*]]
  worst "bank $bank capture to engine" [list -from [get_cells u_engine.u_bank$bank.read_data*]]
  worst "engine to bank $bank" [list -to [get_pins u_engine.u_bank$bank.u_macro/A_* -filter "direction == input"]]
}
foreach partition {0 1 2 3} {
  worst "channel $partition link up" [list -from [get_pins u_channel$partition/link_up*]]
  worst "channel $partition link down" [list -to [get_pins u_channel$partition/link_dn*]]
}
