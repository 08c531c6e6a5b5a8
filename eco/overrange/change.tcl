# Overrange flag on the routed channel

set ::clock_tree_built 1
source flow/ec_channel/setup.tcl
source scripts/timing_scenes.tcl
set start $::env(START_DIR)
read_db $start/final.odb
read_constraints $sdc
source $kit_platform/setRC.tcl
define_timing_scenes
set block [ord::get_db_block]

# Stop on any query that finds other than one object
proc fail {message} {
  puts "overrange change: FAIL, $message"
  exit 1
}

proc one_instance {name} {
  set found [get_cells -quiet $name]
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $name"
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name in the database"
  }
  return $inst
}

proc pin_net {name pin} {
  set term [[one_instance $name] findITerm $pin]
  if {$term eq "NULL"} {
    fail "$name has no pin $pin"
  }
  set net [$term getNet]
  if {$net eq "NULL"} {
    fail "$name/$pin is not connected"
  }
  return $net
}

# Find the nets of the registers that the flag reads and writes
set source_pins {
  valid          {u_chain_node.in_valid$_SDFF_PP0_ Q}
  write          {u_chain_node.in_data\[20\]$_DFF_P_ Q}
  hop1           {u_chain_node.in_data\[19\]$_DFF_P_ Q}
  hop0           {u_chain_node.in_data\[18\]$_DFF_P_ Q}
  address1       {u_chain_node.in_data\[17\]$_DFF_P_ Q}
  address0       {u_chain_node.in_data\[16\]$_DFF_P_ Q}
  data2          {u_chain_node.in_data\[2\]$_DFF_P_ Q}
  forward2       {u_chain_node.chain_out_data\[2\]$_DFF_P_ D}
  error_last     {u_error.done$_DFF_P_ D}
  magnitude14    {u_error.magnitude\[14\]$_DFF_P_ Q}
  flag           {spare_21_flop Q}
  reset          {spare_21_flop RESET_B}
}
set nets [dict create]
dict for {role place} $source_pins {
  dict set nets $role [pin_net {*}$place]
  puts "overrange change: $role is net [[dict get $nets $role] getName] at [join $place /]"
}

# Check that every spare cell is still free
# A free spare has its inputs on its group's tie nets and its output open.
set edits {
  {spare_11_nand0 {A error_last B magnitude14} Y set_n "set, low in the last error cycle when magnitude bit 14 is 1"}
  {spare_11_buf {A set_n} X set_n_far "drives the set to the chain node"}
  {spare_21_inv1 {A valid} Y valid_n "inverts the chain input valid"}
  {spare_21_nor0 {A hop1 B hop0} Y hop_zero "decodes hop count 0"}
  {spare_26_nand1 {A address0 B address0} Y address0_n "inverts address bit 0"}
  {spare_21_nor1 {A address1 B address0_n} Y status_address "decodes address 1 (STATUS)"}
  {spare_21_nand0 {A hop_zero B status_address} Y local_status_n "decodes a local STATUS message, low active"}
  {spare_17_nor0 {A local_status_n B valid_n} Y status_message "qualifies it with the input valid"}
  {spare_21_mux {A0 flag A1 data2 S write} X message_bit "selects data bit 2 on a write, the flag on a read"}
  {spare_21_nand1 {A status_message B message_bit} Y access_n "STATUS bit 2 of the message, low active"}
  {spare_17_inv0 {A forward2} Y forward2_n "inverts the old chain output bit 2"}
  {spare_17_nand0 {A forward2_n B access_n} Y forward2_new "ORs the flag into the chain output bit 2"}
  {spare_17_inv1 {A access_n} Y access "inverts the STATUS bit 2 access"}
  {spare_17_nand1 {A write B access} Y clear_n "clear, low on a write of 1 to STATUS bit 2"}
  {spare_26_nand0 {A flag B clear_n} Y keep_n "keep, low while the flag stays set"}
  {spare_26_inv1 {A reset} Y reset_asserted "inverts the channel reset"}
  {spare_21_aoi {A1 set_n_far A2 keep_n B1 reset_asserted} Y flag_next "next flag: set, or kept, and not in reset"}
  {spare_21_inv0 {} Y tie_high "holds the flag register's reset pin high"}
}
foreach edit $edits {
  lassign $edit name inputs out_pin output
  set inst [one_instance $name]
  if {![string match spare_* $name] || ![$inst isDoNotTouch]} {
    fail "$name is not a held spare cell"
  }
  foreach term [$inst getITerms] {
    if {[$term isInputSignal]} {
      set net [$term getNet]
      if {$net eq "NULL" || ![string match spare_*_low* [$net getName]]} {
        fail "$name/[[$term getMTerm] getName] is not on a tie of its group"
      }
    } elseif {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      fail "$name/[[$term getMTerm] getName] already drives [[$term getNet] getName]"
    }
  }
}
if {![[one_instance spare_21_flop] isDoNotTouch] || ![string match spare_21_low* [[pin_net spare_21_flop D] getName]]} {
  fail "spare_21_flop is not a held spare with its data input on a tie of its group"
}

# Note the nets whose wires the change replaces
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}
dict for {role net} $nets {
  touch $net
}

# Release the hold on the used spares while they are joined
# The database refuses to change the pins of a held cell. The hold is set again
# once the cells are joined, so that no later step resizes or removes them.
set used [lmap edit $edits { lindex $edit 0 }]
lappend used spare_21_flop
set held_nets {}
foreach name $used {
  set inst [one_instance $name]
  $inst setDoNotTouch 0
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

# Make the new nets and join the spare outputs to them
foreach edit $edits {
  lassign $edit name inputs out_pin output
  set net [odb::dbNet_create $block overrange_$output]
  if {$net eq "NULL"} {
    fail "net overrange_$output exists already"
  }
  dict set nets $output $net
}
foreach edit $edits {
  lassign $edit name inputs out_pin output
  set inst [one_instance $name]
  set term [$inst findITerm $out_pin]
  $term connect [dict get $nets $output]
  touch [dict get $nets $output]
  foreach {pin role} $inputs {
    set term [$inst findITerm $pin]
    touch [$term getNet]
    $term disconnect
    $term connect [dict get $nets $role]
  }
}

# Move the flag register and the chain's bit 2 onto the new logic
# The flag resets on its data input like every other register, so its reset pin
# is held high by the group's spare inverter, whose input is tied low.
foreach {name pin role} {
  spare_21_flop D flag_next
  spare_21_flop RESET_B tie_high
  u_chain_node.chain_out_data\[2\]$_DFF_P_ D forward2_new
} {
  set term [[one_instance $name] findITerm $pin]
  touch [$term getNet]
  $term disconnect
  $term connect [dict get $nets $role]
}

foreach name $used {
  [one_instance $name] setDoNotTouch 1
}
foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Destroy the old wires of every touched net
foreach {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "overrange change: [dict size $touched] nets to route: [lsort [dict keys $touched]]"

# List the nets whose wires the router replaces
set list [open $build/touched_nets.txt w]
puts $list "# nets whose wires the overrange change replaces, written by eco/overrange/change.tcl"
foreach name [lsort [dict keys $touched]] {
  puts $list $name
}
close $list

# List the spare cells that the change used
set list [open $build/used_spares.txt w]
puts $list "# spare cells used by the overrange change, written by eco/overrange/change.tcl"
foreach edit $edits {
  lassign $edit name inputs out_pin output description
  puts $list "$name [[[one_instance $name] getMaster] getName] $description"
}
puts $list "spare_21_flop sg13g2_sdfrbpq_1 holds the overrange flag (STATUS bit 2)"
close $list

save_stage change_edit
