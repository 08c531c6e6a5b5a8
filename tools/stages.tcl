# Synthesis with stages for the equivalence proof

# Run the project's synthesis script with the inner stages written beside the netlist.
# The stages guide the equivalence checker and leave the netlist as it is.
rename synthesize synthesize_netlist
proc synthesize {args} {
  synthesize_netlist {*}$args -stages $::env(OUT_DIR)/stages
}
source tools/synth.tcl
