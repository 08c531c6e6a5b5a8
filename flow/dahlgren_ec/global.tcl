# Echo canceller top global routing

set ::clock_tree_built 1
source flow/dahlgren_ec/setup.tcl
load_stage clock
time_modes {slow fast}

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll* sg13g2_antennanp}
source flow/lib/macros.tcl
source scripts/clock_arrivals.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# Keep the trunk and the legs on TopMetal1 and the bar on TopMetal2
# Clock nets that reach no register or block take the clock range, the spine's upper
# tree among them. The legs reach the partitions' pins, so each net of the H-tree is
# held to its layer by name.
source tools/layout_hooks.tcl
source scripts/spine_reports.tcl
set_routing_layers -signal Metal2-TopMetal2 -clock TopMetal1-TopMetal2
set partition_cells [get_cells -filter "ref_name == ec_channel" *]
set legs [lmap partition $partition_cells { get_full_name [get_nets -of_objects [get_pins [get_full_name $partition]/clk]] }]
hold_net_layers [concat {clock_trunk_0_net clock_trunk_1_net} $legs] TopMetal1
hold_net_layers {clock_bar_net} TopMetal2

# Put an antenna diode beside each partition input and each gate that a partition drives
# The partitions' abstracts carry no antenna values, so the checker cannot see their
# gates or drivers, and nets across their edges need their own protection. Inputs on
# the outer side have no rows beside them and take only the short wire from their port.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ec_channel"} continue
  set partition_box [$inst getBBox]
  set west [expr {[$partition_box xMax] < [[$block getDieArea] xMax] / 2}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set points {}
    if {[$iterm getIoType] eq "INPUT"} {
      set box [$iterm getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$west && [$box xMax] > [$partition_box xMax] - 10000} {
        lappend points [expr {[$partition_box xMax] + 12000}] $y
      } elseif {!$west && [$box xMin] < [$partition_box xMin] + 10000} {
        lappend points [expr {[$partition_box xMin] - 16000}] $y
      }
    } else {
      foreach load [$net getITerms] {
        if {[$load getIoType] ne "INPUT" || [[[$load getInst] getMaster] isBlock]} continue
        set box [[$load getInst] getBBox]
        lappend points [$box xMin] [$box yMin]
      }
    }
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    foreach {x y} $points {
      set diode [odb::dbInst_create $block $diode_master "antenna_diode_$diodes"]
      [$diode findITerm A] connect $net
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      incr diodes
    }
    $net setDoNotTouch $kept
  }
}
puts "route: $diodes antenna diodes at the partitions' edges"
global_connect
detailed_placement
check_placement -verbose

# Route globally with some room kept on the lower layers
# The nets between the south pins and the engine pass the south pair of banks in
# the 30 um channels beside them and on TopMetal1 over them. With 0.65 held back
# on Metal2 and 0.5 on Metal3 those channels overflowed by up to 1,517 tracks.
set_global_routing_layer_adjustment Metal2 0.35
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-TopMetal2 0.1
global_route -congestion_report_file $build/reports/route.congestion.rpt
write_guides $build/route.guides
report_bank_crossings $build/route.guides $build/reports/route.bank_crossings.rpt

# Balance the spine and the banks on the global routes before they are repaired
# On the chain that the clock stage set from placement estimates the spine stands
# after the partitions here, and the hold repair then pads the paths from the
# partitions into the spine's registers, which meet hold already.
estimate_parasitics -global_routing
balance_spine "route:"
estimate_parasitics -global_routing
report_gated_groups "route:"

# Legalize the swapped chain cells and hand the routes to the route stage's repairs
# Setup repair works on mode func at the slow corner alone, and the balance above
# needs the fast corner as a scene, so the repairs run in a session of their own.
detailed_placement
check_placement -verbose
report_modes "global:"

save_stage global
