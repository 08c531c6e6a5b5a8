# Layout rules beyond OpenROAD's commands

# Hold nets to one routing layer or a range, for the router and the repairs
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
  puts "route: [llength $nets] nets held to $layers"
}
