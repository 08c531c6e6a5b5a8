# Channel partition abstract

source flow/ec_channel/setup.tcl
load_stage place

# Write the outline, pins and blockages for the top
file mkdir $build/abstract
write_abstract_lef -bloat_occupied_layers $build/abstract/ec_channel.lef

# Write this corner's timing view from placed wires and an ideal clock
# Make must run this stage once for each corner, since a session with several
# corners loaded gives every view the slow clock-to-output.
estimate_parasitics -placement
write_timing_model -library_name ec_channel_$kit_role $build/abstract/ec_channel_$kit_role.lib
