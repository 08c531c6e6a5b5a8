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
# The spine's edges keep a 10 um halo for the cells at the partitions' pins, so
# the spine leaves a 30 um routing channel on each side of a bank. The die edges
# leave rows for the sample port buffers, at 20 um plus half a strap pitch so that
# no strap lands beside a partition's clock pin.
set site_width 0.48
set row_height 3.78
set bank_halo 20.0
set partition_halo 10.0
set edge 45.2
set channel 20.0
set spine_width [snap_up [expr {$bank_width + 2 * $bank_halo + 2 * $partition_halo}] $site_width]
set die_width [snap_up [expr {2 * ($edge + $partition_width) + $spine_width}] $site_width]
set die_height [snap_up [expr {2 * ($edge + $partition_height) + $channel}] $row_height]
puts [format "die %.2f x %.2f um, spine %.2f um" $die_width $die_height $spine_width]

# Create the die with rows across it
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_width $die_height" \
  -core_area "$margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]"
source flow/lib/tracks.tcl

# Place the partitions with their spine side towards the spine
# The north pair is turned over in y, so that the link and chain pins of all four
# enter the spine in one band at the die's waist and no bank stands in their way.
set west_x $edge
set east_x [expr {$edge + $partition_width + $spine_width}]
set south_y $edge
set north_y [expr {$edge + $partition_height + $channel}]
place_macro -macro_name $channel0 -location "$west_x $north_y" -orientation R180 -exact
place_macro -macro_name $channel1 -location "$west_x $south_y" -orientation MY -exact
place_macro -macro_name $channel2 -location "$east_x $south_y" -orientation R0 -exact
place_macro -macro_name $channel3 -location "$east_x $north_y" -orientation MX -exact

# Place the engine banks at the spine's ends, a pair at each end with pins towards the waist
# The north pair stands against the core's north edge. The south pair stands above
# a band for the configuration decoder, the output stage and the south pins' cells.
# The banks of a pair stand two halos and at least five rows apart. The rows beside
# the outer bank's pins hold its capture registers, the others its pins' diodes and
# buffers.
set core_bottom $margin_y
set core_top [expr {$die_height - $margin_y}]
set south_band 150.0
set gap_rows 5
set pair_gap [expr {2 * $bank_halo + $gap_rows * $row_height}]
set bank_x [expr {round(($west_x + $partition_width + $spine_width / 2 - $bank_width / 2) / $site_width) * $site_width}]
set bank0_y [expr {floor(($core_top - $bank_height) / $row_height) * $row_height}]
set bank1_y [expr {floor(($bank0_y - $pair_gap - $bank_height) / $row_height) * $row_height}]
set bank3_y [snap_up [expr {$core_bottom + $south_band + $bank_halo}] $row_height]
set bank2_y [snap_up [expr {$bank3_y + $bank_height + $pair_gap}] $row_height]
lassign $banks bank0 bank1 bank2 bank3
foreach bank $banks y [list $bank0_y $bank1_y $bank2_y $bank3_y] orientation {R0 R0 MX MX} {
  place_macro -macro_name $bank -location "$bank_x $y" -orientation $orientation -exact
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

# Keep logic to the spine and beside each partition's sample pins
# The ring of rows around the partitions holds nothing but the sample ports'
# buffers and diodes, and spare cells must reach every row that takes logic, so
# hard blockages cover the rest of the ring. The rows stay, since sign-off's
# placement check needs a row at every height of the core.
set spine_low [expr {$west_x + $partition_width + $partition_halo}]
set spine_high [expr {$east_x - $partition_halo}]
set sample_reach 30.0
set sample_bands {}
foreach instance $partitions {
  lassign [pin_span $instance {tx_* rx_*}] low high
  lappend sample_bands [expr {$low - $sample_reach}] [expr {$high + $sample_reach}]
}
set block [ord::get_db_block]
set closed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x_low [ord::dbu_to_microns [$box xMin]]
  set x_high [ord::dbu_to_microns [$box xMax]]
  set y_low [ord::dbu_to_microns [$box yMin]]
  set y_high [ord::dbu_to_microns [$box yMax]]
  set in_band 0
  foreach {band_low band_high} $sample_bands {
    if {$y_low >= $band_low && $y_high <= $band_high} { set in_band 1 }
  }
  if {$x_high <= $west_x || $x_low >= $east_x + $partition_width} {
    if {!$in_band} { lappend closed [list $x_low $y_low $x_high $y_high] }
    continue
  }
  if {$x_low < $spine_low} { lappend closed [list $x_low $y_low [expr {min($x_high, $spine_low)}] $y_high] }
  if {$x_high > $spine_high} { lappend closed [list [expr {max($x_low, $spine_high)}] $y_low $x_high $y_high] }
}

# Merge the closed pieces of neighbouring rows, then block them
set merged {}
foreach piece [lsort -command {apply {{a b} {
  foreach i {0 2 1} { if {[lindex $a $i] != [lindex $b $i]} { return [expr {[lindex $a $i] < [lindex $b $i] ? -1 : 1}] } }
  return 0
}}} $closed] {
  lassign $piece x_low y_low x_high y_high
  lassign [lindex $merged end] last_x_low last_y_low last_x_high last_y_high
  if {[llength $merged] && $last_x_low == $x_low && $last_x_high == $x_high && abs($last_y_high - $y_low) < 0.01} {
    lset merged end 3 $y_high
  } else {
    lappend merged $piece
  }
}
foreach box $merged {
  odb::dbBlockage_create $block {*}[lmap value $box { ord::microns_to_dbu $value }]
}
puts "floorplan: [llength $merged] blockages close the ring outside the sample bands"

# Record the sample bands as port bands, from the core edge to each partition
set core_box [$block getCoreArea]
set port_bands {}
foreach instance $partitions {band_low band_high} $sample_bands {
  set box [[$block findInst $instance] getBBox]
  if {[ord::dbu_to_microns [$box xMax]] <= $spine_low} {
    set x_low [ord::dbu_to_microns [$core_box xMin]]
    set x_high [ord::dbu_to_microns [$box xMin]]
  } else {
    set x_low [ord::dbu_to_microns [$box xMax]]
    set x_high [ord::dbu_to_microns [$core_box xMax]]
  }
  lappend port_bands samples_$instance [list $x_low $band_low $x_high $band_high]
}
odb::dbStringProperty_create $block port_bands $port_bands
puts "floorplan: port bands $port_bands"

# Report the engine band, between the inner banks' halos, against the spine's cell area
set engine_low [expr {$bank2_y + $bank_height + $bank_halo}]
set engine_high [expr {$bank1_y - $bank_halo}]
set engine_area [expr {($spine_high - $spine_low) * ($engine_high - $engine_low)}]
puts [format "engine band y %.2f to %.2f um, %.0f um2, %.1f%% for %.0f um2 of synthesized cells" \
  $engine_low $engine_high $engine_area [expr {100.0 * [standard_cell_area] / $engine_area}] [standard_cell_area]]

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
set_io_pin_constraint -region "bottom:$spine_low-$spine_high" \
  -pin_names [port_names {cancel* cfg_* rsp_* rst_n scan_* test_mode}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 0.84

# Take out synthesis buffers, which placement and repair put back where wires need them
remove_buffers

# Swap every flop for its scan twin before the grid is built
source scripts/scan_swap.tcl

# Hold each bank's capture registers and capture clock gate in the rows beside its pins
# The bank's access takes most of the cycle, so the wire to the engine must fall
# in the next one. A region of the bank's width and three rows keeps them there.
# Legalization keeps every other cell out of a region, so the region leaves the
# further rows of a pair's gap to the diodes and buffers of the outer bank's pins.
set capture_rows 3
foreach bank $banks {
  set box [[$block findInst $bank] getBBox]
  set wrapper [string range $bank 0 [string last . $bank]]
  set depth [ord::microns_to_dbu [expr {$bank_halo + $capture_rows * $row_height}]]
  if {[[$block findInst $bank] getOrient] eq "R0"} {
    set y_low [expr {[$box yMin] - $depth}]
    set y_high [expr {[$box yMin] - [ord::microns_to_dbu $bank_halo]}]
  } else {
    set y_low [expr {[$box yMax] + [ord::microns_to_dbu $bank_halo]}]
    set y_high [expr {[$box yMax] + $depth}]
  }
  set name capture_[string map {. _} [string trimright $wrapper .]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [$box xMin] $y_low [$box xMax] $y_high
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string first $wrapper $inst_name] != 0 || [[$inst getMaster] isBlock]} continue
    $group addInst $inst
    incr members
  }
  puts [format "region %s: %d cells in y %.2f to %.2f um" $name $members [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high]]
}

save_stage floorplan
