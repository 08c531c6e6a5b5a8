# Layout picture with the spare groups

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
puts "spare picture: [[ord::get_db_block] getName] read from $::env(DEF)"

# Mark the spare cells
set spares [select -type Inst -name spare_* -highlight 0]
puts "spare picture: $spares spare cells marked"

# Draw cells and blocks, without wires, supplies or fill
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }]
save_image -area $area -resolution $::env(RESOLUTION) \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(PICTURE)
puts "spare picture: wrote $::env(PICTURE)"
exit
