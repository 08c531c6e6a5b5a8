# Echo canceller top placement

source flow/dahlgren_ec/setup.tcl
source scripts/spine_reports.tcl
load_stage pdn

set_routing_layers -signal Metal2-TopMetal2
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dl* sg13g2_antennanp}
set block [ord::get_db_block]
set db [ord::get_db]

# Find the free spans of the rows, less hard blockages, regions and placed cells
set obstacles {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
}
foreach region [$block getRegions] {
  lappend obstacles {*}[$region getBoundaries]
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { lappend obstacles [$inst getBBox] }
}
set obstacles [lmap box $obstacles { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
set spans {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_low [$box yMin]
  set row_high [$box yMax]
  set free [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle x_low y_low x_high y_high
    if {$y_low >= $row_high || $y_high <= $row_low} continue
    set cut {}
    foreach piece $free {
      lassign $piece low high
      if {$x_high <= $low || $x_low >= $high} {
        lappend cut $piece
        continue
      }
      if {$x_low > $low} { lappend cut [list $low $x_low] }
      if {$x_high < $high} { lappend cut [list $x_high $high] }
    }
    set free $cut
  }
  foreach piece $free {
    lappend spans [list {*}$piece [$box xMin] $row_low $row_high [[$row getSite] getWidth] [$row getOrient]]
  }
}

# Buffer every input port but the clock on the free site nearest to its pin
# The buffers are placed ahead of all other cells and held FIRM and dont_touch, so
# that each port's wire ends within a few rows of its pin whatever placement and
# repair do later. rst_n gets a strong buffer, because it starts the top's longest
# port path, through the reset select and 2.2 mm of wire to the north partitions'
# rst_n pins, and a kept cell cannot be sized.
set port_buffers {}
set farthest 0
set farthest_port ""
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
  set master [$db findMaster [expr {$name eq "rst_n" ? "sg13g2_buf_8" : "sg13g2_buf_2"}]]
  set width [$master getWidth]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # Take the site with the shortest distance in x plus y from the buffer's centre to the pin
  set best ""
  set best_distance inf
  set index -1
  foreach span $spans {
    incr index
    lassign $span low high origin row_low row_high site orient
    set distance_y [expr {abs(($row_low + $row_high) / 2 - $pin_y)}]
    if {$distance_y >= $best_distance} continue
    set first [expr {$origin + int(ceil(double($low - $origin) / $site)) * $site}]
    set last [expr {$origin + ($high - $width - $origin) / $site * $site}]
    if {$last < $first} continue
    set x [expr {$origin + round(double($pin_x - $width / 2 - $origin) / $site) * $site}]
    set x [expr {min(max($x, $first), $last)}]
    set distance [expr {abs($x + $width / 2 - $pin_x) + $distance_y}]
    if {$distance < $best_distance} {
      set best [list $index $x]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "place: no free site for the buffer of $name"
  }
  lassign $best index x
  lassign [lindex $spans $index] low high origin row_low row_high site orient
  lset spans $index [list $low $x $origin $row_low $row_high $site $orient]
  lappend spans [list [expr {$x + $width}] $high $origin $row_low $row_high $site $orient]

  # Put the buffer between the port and all its loads
  set stem [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $master port_buffer_$stem]
  $buffer setOrient $orient
  $buffer setLocation $x $row_low
  $buffer setPlacementStatus FIRM
  set port_net [$bterm getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block $name]
    $bterm connect $port_net
  }
  set output [odb::dbNet_create $block port_buffer_${stem}_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $output
  lappend port_buffers [$buffer getName]
  if {$best_distance > $farthest} {
    set farthest $best_distance
    set farthest_port $name
  }
}
set_dont_touch [get_cells $port_buffers]
puts [format "place: %d input ports buffered, the farthest %.2f um from its pin (%s)" \
  [llength $port_buffers] [ord::dbu_to_microns $farthest] $farthest_port]

# Place once without timing to find where the flops lie
global_placement -density 0.60

# Add the spare groups on a grid that keeps every logic row within 120 um of one
# Each group is one row of cells, and the grid aims 2 um inside the limit. The groups
# are reduced where full ones would take more than 2.8% of the cell area.
source scripts/spare_cells.tcl
set outer_regions {capture_u_engine_u_bank0 capture_u_engine_u_bank3}
insert_spare_cells $build 118.0 $outer_regions {u_reset_pipe.stage[1]$_DFF_P_} 2.8

# Fix each bank capture register beside its read pin until design repair is done
# Timing-driven placement had spread u_bank0's registers along its capture region, up to
# 550 um from their pins, and buffered 25 of its read nets. Setup repair and legalization
# get the registers free, since they may size and move them.
source flow/lib/macros.tcl
set capture_registers [fix_capture_registers]

# Stitch the chains through the top flops and one partition chain each, then place again
source scripts/scan_stitch.tcl

# Move the loads that the spares and the stitch put on input ports behind their buffers
# The stitch starts each chain on its scan_in port's net, and the spare flops join
# scan_en by the net's name. The port nets are then held as they are, so that each
# keeps its buffer as the one load.
set moved 0
foreach name $port_buffers {
  set buffer [$block findInst $name]
  set port_net [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm X] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm getInst] eq $buffer} continue
    $iterm disconnect
    $iterm connect $output
    incr moved
  }
}
set_dont_touch [get_nets -of_objects [get_pins [lmap name $port_buffers { string cat $name /A }]]]
puts "place: $moved loads moved behind the port buffers"

# Time mode func at the slow corner from here on
# The spare insertion sets test_mode to find the reset select and then clears it, so
# the constraints are read after it. The placer's own buffering and sizing is kept
# off, so that every cell that a repair adds or resizes comes from a recorded repair.
time_setup_scene
global_placement -density 0.60 -timing_driven -keep_resize_below_overflow 0

# Buffer long and heavily loaded nets, scan_en and test_mode among them
# Both modes hold the test controls constant, so their nets are buffered only on request.
# Setup is repaired against each path group's margin for placement estimates.
estimate_parasitics -placement
record_repair place design slow {
  repair_design -case_ports
}
foreach register $capture_registers { $register setPlacementStatus PLACED }
repair_setup place

# Legalize with the spare groups free to give way
# The grid does not know the port buffers, so a group can land on them.
legalize_around_spares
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
report_spine_bands $build/reports/place.spine_bands.rpt 10.0

save_stage place
