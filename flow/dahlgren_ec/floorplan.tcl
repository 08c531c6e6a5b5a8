# Echo canceller top floorplan

source flow/dahlgren_ec/setup.tcl
source flow/lib/macros.tcl

read_kit_lef $srams $partition_views/ec_channel.lef
read_verilog $build/synth.v
link_design $design
read_constraints $sdc
source $kit_platform/setRC.tcl

# Find the partitions and the engine banks by their masters
set partitions [instances_of ec_channel 4]
set banks [instances_of RM_IHPSG13_1P_256x48_c2_bm_bist 4]
lassign $partitions channel0 channel1 channel2 channel3
lassign [instance_size $channel0] partition_width partition_height
lassign [instance_size [lindex $banks 0]] bank_width bank_height

# Size the die from the partitions and a spine that holds one bank with its halos
# The spine's edges keep a 10 um halo for the cells at the partitions' pins.
# Up to 745 nets cross each bank's rows, so a routing gutter of two strap pitches
# runs beside the banks on both sides. The die edges leave rows for the sample
# port buffers, at 20 um plus half a strap pitch so that no strap lands beside a
# partition's clock pin.
set site_width 0.48
set row_height 3.78
set bank_halo 20.0
set partition_halo 10.0
set gutter 100.8
set edge 45.2
set channel 20.0
set spine_width [snap_up [expr {$bank_width + 2 * $bank_halo + 2 * $gutter + 2 * $partition_halo}] $site_width]
set die_width [snap_up [expr {2 * ($edge + $partition_width) + $spine_width}] $site_width]
set die_height [snap_up [expr {2 * ($edge + $partition_height) + $channel}] $row_height]
puts [format "die %.2f x %.2f um, spine %.2f um" $die_width $die_height $spine_width]

# Create the die with rows across it
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]"
source flow/lib/tracks.tcl

# Place the partitions, west ones mirrored so that their spine side faces the spine
set west_x $edge
set east_x [expr {$edge + $partition_width + $spine_width}]
set south_y $edge
set north_y [expr {$edge + $partition_height + $channel}]
place_macro -macro_name $channel0 -location "$west_x $north_y" -orientation MY -exact
place_macro -macro_name $channel1 -location "$west_x $south_y" -orientation MY -exact
place_macro -macro_name $channel2 -location "$east_x $south_y" -orientation R0 -exact
place_macro -macro_name $channel3 -location "$east_x $north_y" -orientation R0 -exact

# Place the engine banks in the spine as two facing pairs, pins towards each pair's engine band
set bank_x [snap_up [expr {$die_width / 2 - $bank_width / 2}] $site_width]
set pair_band 120.0
set north_pair [expr {$die_height * 0.70}]
set south_pair [expr {$die_height * 0.36}]
set bank_y [list \
  [expr {$north_pair + $pair_band / 2}] [expr {$north_pair - $pair_band / 2 - $bank_height}] \
  [expr {$south_pair + $pair_band / 2}] [expr {$south_pair - $pair_band / 2 - $bank_height}]]
foreach bank $banks y $bank_y orientation {R0 MX R0 MX} {
  place_macro -macro_name $bank -location "$bank_x [snap_up $y $row_height]" -orientation $orientation -exact
}
fix_macros
check_macros

# Keep cells out of the halos
# cut_rows takes one halo for all macros, so the banks' wider halo is added as blockages.
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo
foreach bank $banks {
  set box [[[ord::get_db_block] findInst $bank] getBBox]
  set extra [ord::microns_to_dbu $bank_halo]
  odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $extra}] [expr {[$box yMin] - $extra}] \
    [expr {[$box xMax] + $extra}] [expr {[$box yMax] + $extra}]
}

# Record the sizing for the floorplan check
set block [ord::get_db_block]
odb::dbDoubleProperty_create $block synthesized_cell_area [standard_cell_area]
odb::dbDoubleProperty_create $block macro_halo $partition_halo

# Place the clock pin on TopMetal1 at the spine centre of the south edge
place_pin -pin_name clk -layer TopMetal1 -location "[expr {$die_width / 2}] 0" -pin_size {1.64 3.28} \
  -force_to_die_boundary

# Place the sample pins beside the partitions' own sample pins
foreach {instance ports} {u_channel0 {rx0_* tx0_*} u_channel1 {rx1_* tx1_*} u_channel2 {rx2_* tx2_*} u_channel3 {rx3_* tx3_*}} {
  set box [pin_span $instance {tx_* rx_*}]
  set side [expr {[string index $instance end] < 2 ? "left" : "right"}]
  set_io_pin_constraint -region "$side:[expr {[lindex $box 0] - 20}]-[expr {[lindex $box 1] + 20}]" \
    -pin_names [port_names $ports]
}

# Place the streams, reset and test pins on the south edge at the spine
set spine_low [expr {$west_x + $partition_width + $partition_halo}]
set spine_high [expr {$east_x - $partition_halo}]
set_io_pin_constraint -region "bottom:$spine_low-$spine_high" \
  -pin_names [port_names {cancel* cfg_* rsp_* rst_n scan_* test_mode}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 0.84

# Take out synthesis buffers, which placement and repair put back where wires need them
remove_buffers

# Swap every flop for its scan twin before the grid is built
source scripts/scan_swap.tcl

save_stage floorplan
