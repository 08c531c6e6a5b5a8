# Channel picture of the overrange change

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
puts "change picture: [[ord::get_db_block] getName] read from $::env(DEF)"

# Mark the used spares, the registers they join and the new nets
set stream [open $::env(USED_SPARES)]
set used 0
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match #* $line]} continue
  incr used [select -type Inst -name [lindex $line 0] -highlight 0]
}
close $stream
set registers 0
foreach pattern {u_chain_node.in_data* u_chain_node.in_valid* u_chain_node.chain_out_data* u_error.done* u_error.magnitude*} {
  incr registers [select -type Inst -name $pattern -highlight 1]
}
set nets [select -type Net -name overrange_* -highlight 2]
puts "change picture: $used used spares, $registers registers and $nets new nets marked"

# Draw cells and blocks, without other wires, supplies or fill
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(PICTURE)
puts "change picture: wrote $::env(PICTURE)"
exit
