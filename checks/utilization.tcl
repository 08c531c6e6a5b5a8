# Partition utilization

source flow/lib/kit.tcl

set def $::env(DEF)
set netlist $::env(SYNTH_NETLIST)
set halo 20.0
set start_target 56.0
set tolerance 1.0
foreach file [list $def $netlist] {
  if {![file exists $file]} {
    puts "utilization: FAIL, missing $file"
    exit 1
  }
}
read_kit_lef {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_def $def
set block [ord::get_db_block]
set db [ord::get_db]

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Collect the macros' boxes with their halos
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend boxes [list [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
                      [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]]
}

# Take the core as the outline of the rows and the macros' halos
# A DEF has no core of its own, and the rows alone stop short where a macro's halo meets the core edge.
set outline $boxes
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend outline [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set core_x0 [tcl::mathfunc::min {*}[lmap box $outline { lindex $box 0 }]]
set core_y0 [tcl::mathfunc::min {*}[lmap box $outline { lindex $box 1 }]]
set core_x1 [tcl::mathfunc::max {*}[lmap box $outline { lindex $box 2 }]]
set core_y1 [tcl::mathfunc::max {*}[lmap box $outline { lindex $box 3 }]]

# Measure the union of those boxes on the grid of their edges
# Halos of neighbouring macros overlap, as between the two coefficient SRAMs.
set xs [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
set ys [lsort -real -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
set keepout_area 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2}]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2}]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set keepout_area [expr {$keepout_area + ([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
        break
      }
    }
  }
}
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set free_area [expr {$core_area - $keepout_area}]

# Sum the cells of the layout
set layout_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
  set layout_area [expr {$layout_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Sum the cells of the synthesized netlist from their LEF sizes
set synth_area 0.0
set stream [open $netlist]
while {[gets $stream line] >= 0} {
  if {![regexp {^\s*(sg13g2_\w+)\s} $line -> name]} continue
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    puts "utilization: FAIL, no LEF size for $name"
    exit 1
  }
  set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
close $stream

# Judge the start against the target
set start [expr {100 * $synth_area / $free_area}]
set layout [expr {100 * $layout_area / $free_area}]
puts [format "utilization: core %.2f x %.2f um, %.0f um2, macros with %.0f um halos %.0f um2, free %.0f um2" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $core_area $halo $keepout_area $free_area]
puts [format "utilization: synthesized cells %.0f um2, start %.1f%% (target %.0f%% within %.0f point)" $synth_area $start $start_target $tolerance]
puts [format "utilization: cells in %s %.0f um2, %.1f%%" [file tail $def] $layout_area $layout]
if {abs($start - $start_target) > $tolerance} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
