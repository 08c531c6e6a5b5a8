# Echo canceller top power grid

source flow/dahlgren_ec/setup.tcl
load_stage floorplan

# Connect cells, banks and partitions to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the spine grid and the TopMetal2 straps over the whole die, which are the supply pins
# Keep TopMetal2 straps at 4 um, under the 5 um width above which parallel
# runs of over 50 um need 5 um of spacing.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 21.2 -pitch 50.4 -offset 12.6
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 26.0 -pitch 60.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join the partitions' TopMetal1 supply pins to the TopMetal2 straps by vias
define_pdn_grid -name partition -macro -cells ec_channel
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Join the banks' Metal4 supply pins to TopMetal1 through Metal5 straps
define_pdn_grid -name sram -macro -cells $srams -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

save_stage pdn
