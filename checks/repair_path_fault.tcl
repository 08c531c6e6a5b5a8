# Final top with a hold buffer on test_mode

# Put a buffer behind test_mode's port buffer and list it as a cell of hold repair.
# Only free test controls time a path through it: both modes hold test_mode constant.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set port_buffer [$block findInst port_buffer_test_mode]
if {$port_buffer eq "NULL"} {
  puts "repair path fault: FAIL, no buffer of test_mode in $::env(DATABASE)"
  exit 1
}
set net [[$port_buffer findITerm X] getNet]
set loads [llength [$net getITerms]]

# Insert the buffer between the port buffer and all its loads, one row above it
set name hold_test_mode_fault
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
set output [odb::dbNet_create $block ${name}_net]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} continue
  $iterm disconnect
  $iterm connect $output
}
[$buffer findITerm A] connect $net
[$buffer findITerm X] connect $output
lassign [$port_buffer getLocation] x y
$buffer setLocation $x [expr {$y + [[$port_buffer getMaster] getHeight]}]
$buffer setPlacementStatus PLACED
write_db $::env(OUTPUT)

# List the buffer as hold repair would
set list_file [open $::env(LIST) w]
puts $list_file "# A hold buffer on test_mode's net, written by checks/repair_path_fault.tcl"
puts $list_file [list fault hold added $name sg13g2_buf_1]
close $list_file
puts "repair path fault: $name inserted before the [expr {$loads - 1}] loads of test_mode's port buffer"
