# Layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
puts "layout picture: [[ord::get_db_block] getName] read from $::env(DEF)"

# Draw cells, macros, the power grid and the clock nets, without signal wires
save_image -resolution 3.0 \
  -display_option {Nets/Signal false} $::env(PICTURE)
puts "layout picture: wrote $::env(PICTURE)"
