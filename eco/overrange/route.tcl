# Route of the overrange change's nets

source flow/lib/kit.tcl
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $build/change_edit.odb
set block [ord::get_db_block]

# Read the nets whose wires the change replaces
set touched [dict create]
set stream [open $build/touched_nets.txt]
foreach line [split [read $stream] \n] {
  if {$line eq "" || [string match #* $line]} continue
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    puts "overrange route: FAIL, no net $line"
    exit 1
  }
  dict set touched $line $net
}
close $stream
puts "overrange route: [dict size $touched] nets to route"

# Turn every other net into a special net with its wires as fixed shapes
# The router moves the wires of ordinary nets to make way for new ones, and
# neither dont_touch nor FIXED wires stop it. It never moves special wires, so
# each held net keeps exactly its shapes. This session is thrown away after the
# route; only the routed nets are copied into the changed database.
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} continue
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
}
puts "overrange route: $held nets held with $held_shapes shapes"

# Route the changed nets on Metal2 to Metal5
# TopMetal1 carries the channel's grid and the top's wires over it, and its mask
# must not change.
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
file mkdir $build/reports
global_route -guide_file $build/change.guide
detailed_route -output_drc $build/reports/change.drc -droute_end_iter 64 -verbose 1 -no_timing
set antenna_count [check_antennas -report_file $build/reports/change.antenna.rpt]
puts "overrange route: $antenna_count antenna violations"
set wiring_faults [check_wiring -verbose]
puts "overrange route: $wiring_faults wiring faults"

# Drop the held shapes and write the routed nets
# Only the changed nets' wiring is read from this file.
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]]} continue
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
}
write_def $build/change_route.def
