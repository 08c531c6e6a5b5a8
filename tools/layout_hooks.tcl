# Layout rules beyond OpenROAD's commands

# Hold nets to one routing layer or a range, for the router and the repairs
proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
  puts "route: [llength $nets] nets held to $layers"
}

# Set how much area setup repair pays for one percent of the period
proc price_period_over_area {percent} {
  set_opt_config -area_per_period $percent
}
