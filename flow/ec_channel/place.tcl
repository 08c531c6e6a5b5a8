# Channel partition placement

source flow/ec_channel/setup.tcl
load_stage pdn

set_routing_layers -signal Metal2-TopMetal1
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_dfrbp_2 sg13g2_antennanp}

# Place once without timing to find where the flops lie
global_placement -density 0.70

# Add the spare groups on a grid that keeps every logic row within 120 um of one
# Each group is one row of cells, and the grid aims 2 um inside the limit. The groups
# are reduced where full ones would take more than 2.8% of the cell area.
source scripts/spare_cells.tcl
insert_spare_cells $build 118.0 {} {u_reset_pipe.stage[1]$_DFF_P_} 2.8

# Fix each SRAM capture register beside its read pin until design repair is done
# Placed freely, the spectrum and workspace registers were drawn up to 400 um towards
# their loads, and repair buffered 31 read nets. Setup repair and legalization get the
# registers free, since they may size and move them.
source flow/lib/macros.tcl
set capture_registers [fix_capture_registers]

# Stitch the chains by location, then place again with the chains and timing
source scripts/scan_stitch.tcl
global_placement -density 0.70 -timing_driven

# Buffer long and heavily loaded nets, scan_en among them
estimate_parasitics -placement
repair_design
foreach register $capture_registers { $register setPlacementStatus PLACED }
repair_timing -setup -setup_margin 0.0

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies and constraints
global_connect
check_supply_pins
estimate_parasitics -placement
check_constraints
check_macros
report_stage place
report_spares $build/reports/place.spares.rpt $build

save_stage place
