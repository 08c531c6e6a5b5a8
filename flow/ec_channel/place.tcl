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

# Time mode func at the slow corner from here on
# The spare insertion sets test_mode to find the reset select and then clears it, so
# the constraints are read after it.
time_setup_scene

# Stitch the chains by location, then place again with the chains and timing
# The placer's own buffering and sizing is kept off, so that every cell that a repair
# adds or resizes comes from a recorded repair with its cause.
source scripts/scan_stitch.tcl
global_placement -density 0.70 -timing_driven -keep_resize_below_overflow 0

# Buffer long and heavily loaded nets, scan_en and test_mode among them
# Both modes hold the test controls constant, so their nets are buffered only on request.
estimate_parasitics -placement
record_repair place design slow {
  repair_design -case_ports
}
foreach register $capture_registers { $register setPlacementStatus PLACED }
repair_setup place

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Check supplies and constraints, and both modes at both corners
global_connect
check_supply_pins
time_modes {slow fast}
estimate_parasitics -placement
check_constraints
check_macros
report_stage place
report_modes "place:"
check_setup_scenes place
report_spares $build/reports/place.spares.rpt $build

save_stage place
