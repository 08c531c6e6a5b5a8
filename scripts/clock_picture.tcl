# Layout picture with the clock nets

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
puts "clock picture: [[ord::get_db_block] getName] read from $::env(DEF)"

# Draw cells, blocks and clock nets, without supplies, signal wires or fill
save_image -resolution 3.0 \
  -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] $::env(PICTURE)
puts "clock picture: wrote $::env(PICTURE)"
