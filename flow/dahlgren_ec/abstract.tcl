# Echo canceller top abstract

set ::clock_tree_built 1

# Leave scan_en switching in the view's constraints, with test_mode held below
set ::test_controls_free 1
set ::test_mode_held 1
source flow/dahlgren_ec/setup.tcl
read_db $build/final.odb

# Write the outline, pins and blockages for chip integration
file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/dahlgren_ec.lef

# Copy the constraints without their driving cells
# A view counts the clock port's driving cell into every arc, and the chip drives
# the pins with its own cells, so a view written with them counts the driver twice.
set source [open $sdc]
set lines [split [read $source] \n]
close $source
set view_sdc $build/abstract/dahlgren_ec_$kit_role.sdc
set copy [open $view_sdc w]
foreach line $lines {
  if {![string match *set_driving_cell* $line]} {
    puts $copy $line
  }
}
close $copy
puts "abstract: constraints without driving cells in $view_sdc"

# Time the routed top on wires extracted at the corner's RC with its built tree
read_constraints $view_sdc
# Hold test_mode at 0, as in mode func, and leave scan_en free for the scan ports
# Free, test_mode adds the reset bypass from rst_n into every register's reset logic, which made
# the rst_n arc 1.3 ns longer than any path of mode func.
set_case_analysis 0 [get_ports test_mode]
source $kit_platform/setRC.tcl
read_corner_spef $build/final.spef $build/abstract/dahlgren_ec_$kit_role.spef
report_clock_latency
write_timing_model -library_name dahlgren_ec_$kit_role $build/abstract/dahlgren_ec_$kit_role.lib
puts "abstract: wrote the $kit_role view"
