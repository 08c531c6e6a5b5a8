# Channel partition floorplan

source flow/ec_channel/setup.tcl
source flow/lib/macros.tcl

read_kit_lef $srams
read_verilog $build/synth.v
link_design $design
read_constraints $sdc
source $kit_platform/setRC.tcl

# Find the SRAMs by their masters
set coefficient [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist 2]
set spectrum [instances_of RM_IHPSG13_1P_256x64_c2_bm_bist 1]
set work [instances_of RM_IHPSG13_2P_256x32_c2_bm_bist 1]
lassign $coefficient coef_even coef_odd

# Size the core width for two coefficient SRAMs with their halos
set halo 20.0
set site_width 0.48
set row_height 3.78
lassign [instance_size $coef_even] coef_width coef_height
lassign [instance_size $spectrum] spectrum_width spectrum_height
lassign [instance_size $work] work_width work_height
set core_width [snap_up [expr {2 * $coef_width + 3 * $halo}] $site_width]

# Size the core height so that cells fill 56% of the area outside the SRAMs and halos
set utilization 0.56
set cell_area [standard_cell_area]
set keepout_area [expr {(2 * $coef_width + 3 * $halo) * ($coef_height + 2 * $halo)
                        + ($spectrum_width + 2 * $halo) * ($spectrum_height + 2 * $halo)
                        + ($work_width + 2 * $halo) * ($work_height + 2 * $halo)}]
set free_area [expr {$cell_area / $utilization}]
set core_height [snap_up [expr {($free_area + $keepout_area) / $core_width}] $row_height]
set band_height [expr {($core_height - $coef_height - $spectrum_height - $work_height - 6 * $halo) / 2}]
puts [format "core %.2f x %.2f um, cells %.0f um2, keep-out %.0f um2, bands %.1f um" \
  $core_width $core_height $cell_area $keepout_area $band_height]
if {$band_height < 2 * $row_height} {
  error "no room between the SRAM strips"
}

# Keep the grade's frozen outline, 250 rows high (945.00 um) in the mission grade
# and 253 (956.34 um) in the speed grade, with a margin of about 10 um for the
# pins on the spine and outer sides. The north and south sides carry no pins, so
# the rows that the core does not need stand there as margin, at least one on
# each side.
if {[info exists ::env(GRADE)] && $::env(GRADE) == 150} {
  set die_rows 253
} else {
  set die_rows 250
}
set core_rows [expr {round($core_height / $row_height)}]
if {$core_rows > $die_rows - 2} {
  error "the core needs $core_rows rows and the outline holds [expr {$die_rows - 2}]"
}
set margin_x [expr {21 * $site_width}]
set margin_y [expr {(($die_rows - $core_rows) / 2) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$die_rows * $row_height}]
puts [format "die %.2f x %.2f um, margins %.2f um east and west, %.2f um south" \
  $die_width $die_height $margin_x $margin_y]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]"
source flow/lib/tracks.tcl

# Place the coefficient SRAMs along the north edge, pins facing south
set top [expr {$margin_y + $core_height - $halo - $coef_height}]
place_macro -macro_name $coef_even -location "[expr {$margin_x + $halo}] $top" -orientation R0 -exact
place_macro -macro_name $coef_odd -location "[expr {$margin_x + 2 * $halo + $coef_width}] $top" -orientation R0 -exact

# Place the spectrum SRAM below them, mirrored so its pins face north
set spectrum_y [expr {$top - 2 * $halo - $band_height - $spectrum_height}]
set spectrum_x [snap_up [expr {$margin_x + ($core_width - $spectrum_width) / 2}] $site_width]
place_macro -macro_name $spectrum -location "$spectrum_x $spectrum_y" -orientation MX -exact

# Place the workspace along the south edge, pins facing north
set work_x [snap_up [expr {$margin_x + ($core_width - $work_width) / 2}] $site_width]
place_macro -macro_name $work -location "$work_x [expr {$margin_y + $halo}]" -orientation MX -exact
fix_macros
check_macros

# Keep cells out of the halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Record the sizing for the floorplan check
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area
odb::dbDoubleProperty_create $block planned_utilization $utilization
odb::dbDoubleProperty_create $block macro_halo $halo

# Record that no band holds port buffers alone
# The sample pins face the rows of the sample streams, which are logic rows like any other.
odb::dbStringProperty_create $block port_bands {}

# Place the clock pin on TopMetal1 at mid-height of the spine side
# Draw it by hand, because the pin placer moves a pin on an upright layer to
# the north or south edge.
set clock_pin [odb::dbBPin_create [[ord::get_db_block] findBTerm clk]]
set clock_y [expr {[ord::microns_to_dbu [snap_up [expr {$die_height / 2}] 2.28]]}]
odb::dbBox_create $clock_pin [[ord::get_db_tech] findLayer TopMetal1] 0 $clock_y \
  [ord::microns_to_dbu 3.28] [expr {$clock_y + [ord::microns_to_dbu 1.64]}]
$clock_pin setPlacementStatus FIRM

# Place the link and chain pins beside the upper band, the rest of the spine pins below
set upper_band_low [expr {$spectrum_y + $spectrum_height + $halo}]
set upper_band_high [expr {$top - $halo}]
set lower_band_low [expr {$margin_y + $halo + $work_height + $halo}]
set lower_band_high [expr {$spectrum_y - $halo}]
set_io_pin_constraint -region "left:$upper_band_low-$upper_band_high" \
  -pin_names [port_names {link_* chain_*}]
set_io_pin_constraint -region "left:$lower_band_low-[expr {$die_height / 2 - 10}]" \
  -pin_names [port_names {rst_n frame_start scan_en test_mode scan_in* scan_out* cancel_*}]

# Place the sample pins on the outer side beside the workspace band
set_io_pin_constraint -region "right:$lower_band_low-$lower_band_high" \
  -pin_names [port_names {tx_* rx_*}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 0.84

# Take out synthesis buffers, which placement and repair put back where wires need them
remove_buffers

# Swap every flop for its scan twin before the grid is built
source scripts/scan_swap.tcl

save_stage floorplan
