# Channel partition clock repairs

set ::clock_tree_built 1
source flow/ec_channel/setup.tcl
source scripts/spare_cells.tcl
source scripts/sram_clocks.tcl
load_stage tree
time_setup_scene

set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dfrbp_2 sg13g2_antennanp}
estimate_parasitics -placement

# Repair slew and load, then setup in mode func at slow
record_repair clock design slow {
  repair_design -case_ports
}
repair_setup clock few

# Check setup in both modes at both corners
# Hold is left to the ECO stage, whose extraction strays least at fast.
time_modes {slow fast}
estimate_parasitics -placement
check_setup_scenes clock

# Legalize
legalize_around_spares
optimize_mirroring
check_placement -verbose

# Check supplies and constraints
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints
write_sram_clock_report clock
report_stage clock
report_modes "clock:"

save_stage clock
