# Channel partition abstract

set ::clock_tree_built 1

# Leave the test controls switching in the view's constraints
set ::test_controls_free 1
source flow/ec_channel/setup.tcl
read_db $build/final.odb

# Write the outline, pins and blockages for the top
file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/ec_channel.lef

# Copy the constraints without their driving cells
# A view counts the clock port's driving cell into every arc, and the top drives
# the pins with its own cells, so a view written with them counts the driver twice.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set view_sdc $build/abstract/ec_channel_$kit_role.sdc
set copy [open $view_sdc w]
foreach line $lines {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
puts "abstract: constraints without driving cells in $view_sdc"

# Time the routed channel on wires extracted at the corner's RC with its built tree
read_constraints $view_sdc
# Hold test_mode at 0, as in mode func, and leave scan_en free for the scan ports
# Free, test_mode adds the reset bypass from rst_n into every register's reset logic, which made
# the rst_n arc 1.3 ns longer than any path of mode func.
set_case_analysis 0 [get_ports test_mode]
source $kit_platform/setRC.tcl
read_corner_spef $build/final.spef $build/abstract/ec_channel_$kit_role.spef
report_clock_latency
write_timing_model -library_name ec_channel_$kit_role $build/abstract/ec_channel_$kit_role.lib
puts "abstract: wrote the $kit_role view"

# Record the registers' mean latency against the midpoint of the view's clock paths
# The top balances its own registers against the partitions' with it, since the
# view's earliest clock path ends at an SRAM clock pin.
source scripts/clock_arrivals.tcl
set port_slew [get_property [get_ports clk] slew_max]
set register_mean [mean_clock_arrival clk]
set midpoint [partition_latency $build/abstract/ec_channel_$kit_role.lib $port_slew]
set record [open $build/abstract/ec_channel_$kit_role.clock w]
puts $record [format "register_mean %.4f" $register_mean]
puts $record [format "view_midpoint %.4f" $midpoint]
puts $record [format "port_slew %.4f" $port_slew]
puts $record [format "register_offset %.4f" [expr {$register_mean - $midpoint}]]
close $record
puts [format "abstract: registers' mean latency %.3f ns, view midpoint %.3f ns at a slew of %.3f ns" \
  $register_mean $midpoint $port_slew]
