# Spine band and bank crossing reports

# Return the engine banks' boxes in microns, with their orientation, from north to south
proc bank_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
    set box [$inst getBBox]
    lappend boxes [list [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  lsort -real -decreasing -index 3 $boxes
}

# Report rows, cells and utilization of the spine's bands between the banks
# The spine is the span of the banks with their halos and channels, up to the partitions' halos.
proc report_spine_bands {file_name halo} {
  set block [ord::get_db_block]
  set boxes [bank_boxes]
  lassign [lindex $boxes 0] - - bank_low - bank_high
  set core [$block getCoreArea]
  set spine_low -inf
  set spine_high inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ec_channel"} continue
    set box [$inst getBBox]
    set x_low [ord::dbu_to_microns [$box xMin]]
    set x_high [ord::dbu_to_microns [$box xMax]]
    if {$x_high <= $bank_low} { set spine_low [expr {max($spine_low, $x_high + $halo)}] }
    if {$x_low >= $bank_high} { set spine_high [expr {min($spine_high, $x_low - $halo)}] }
  }

  # Name the bands from the core's top down, the banks and their halos between them
  set edges [list [ord::dbu_to_microns [$core yMax]]]
  set names {}
  set index 0
  foreach box $boxes {
    lassign $box name - - y_low - y_high
    lappend edges $y_high $y_low
    lappend names [expr {$index == 0 ? "north edge" : "between banks"}] "bank [lindex [split $name .] end-1]"
    incr index
  }
  lappend edges [ord::dbu_to_microns [$core yMin]]
  lappend names "south band"
  set names [lreplace $names 4 4 "engine band"]
  set names [lreplace $names 2 2 "north capture rows"]
  set names [lreplace $names 6 6 "south capture rows"]

  # Sum row area and cell area in each band of the spine
  file mkdir [file dirname $file_name]
  set output [open $file_name w]
  puts $output [format "%-22s %9s %9s %11s %11s %6s" band "y low" "y high" "rows um2" "cells um2" util]
  set total 0.0
  for {set band 0} {$band < [llength $names]} {incr band} {
    set y_high [lindex $edges $band]
    set y_low [lindex $edges [expr {$band + 1}]]
    set row_area 0.0
    foreach row [$block getRows] {
      set box [$row getBBox]
      set x0 [expr {max([ord::dbu_to_microns [$box xMin]], $spine_low)}]
      set x1 [expr {min([ord::dbu_to_microns [$box xMax]], $spine_high)}]
      set y0 [ord::dbu_to_microns [$box yMin]]
      set y1 [ord::dbu_to_microns [$box yMax]]
      if {$x1 <= $x0 || $y0 < $y_low || $y0 >= $y_high} continue
      set length [expr {$x1 - $x0}]

      # Leave out the row length under the banks' halos
      foreach blockage [$block getBlockages] {
        set halo [$blockage getBBox]
        if {[ord::dbu_to_microns [$halo yMin]] >= $y1 || [ord::dbu_to_microns [$halo yMax]] <= $y0} continue
        set covered [expr {min($x1, [ord::dbu_to_microns [$halo xMax]]) - max($x0, [ord::dbu_to_microns [$halo xMin]])}]
        set length [expr {$length - max(0.0, $covered)}]
      }
      set row_area [expr {$row_area + $length * [ord::dbu_to_microns [$box dy]]}]
    }
    set cell_area 0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller]} continue
      set box [$inst getBBox]
      set x [ord::dbu_to_microns [$box xMin]]
      set y [ord::dbu_to_microns [$box yMin]]
      if {$x < $spine_low || $x >= $spine_high || $y < $y_low || $y >= $y_high} continue
      set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set total [expr {$total + $cell_area}]
    if {$row_area == 0.0 && $cell_area == 0.0} continue
    set utilization [expr {$row_area > 0 ? [format %.1f%% [expr {100.0 * $cell_area / $row_area}]] : "-"}]
    puts $output [format "%-22s %9.2f %9.2f %11.0f %11.0f %6s" [lindex $names $band] $y_low $y_high $row_area $cell_area $utilization]
  }
  puts $output [format "spine cells %.0f um2 in x %.2f to %.2f um" $total $spine_low $spine_high]
  close $output
  set input [open $file_name]
  puts [read $input]
  close $input
}

# Report the nets whose global routes cross each bank's middle, by layer, beside and over it
# A net counts once on a layer where one of its guides spans the bank's middle line.
# Tracks are the layer's routing tracks in that span, before blockages and straps.
proc report_bank_crossings {guide_file file_name} {
  set block [ord::get_db_block]
  set guides [dict create]
  set input [open $guide_file]
  set net ""
  while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 1 && $words ne "(" && $words ne ")"} {
      set net $words
    } elseif {[llength $words] == 5} {
      lassign $words x0 y0 x1 y1 layer
      dict lappend guides $layer [list $net [ord::dbu_to_microns $x0] [ord::dbu_to_microns $y0] \
        [ord::dbu_to_microns $x1] [ord::dbu_to_microns $y1]]
    }
  }
  close $input

  file mkdir [file dirname $file_name]
  set output [open $file_name w]
  puts $output [format "%-26s %-8s %-10s %6s %7s" bank span layer nets tracks]
  foreach box [bank_boxes] {
    lassign $box name - x_low y_low x_high y_high
    set middle [expr {($y_low + $y_high) / 2}]
    set channel 30.0
    set all {}
    foreach {span from to} [list west [expr {$x_low - $channel}] $x_low over $x_low $x_high east $x_high [expr {$x_high + $channel}]] {
      foreach layer {Metal2 Metal4 TopMetal1} {
        set crossing {}
        if {[dict exists $guides $layer]} {
          foreach guide [dict get $guides $layer] {
            lassign $guide net x0 y0 x1 y1
            set x [expr {($x0 + $x1) / 2}]
            if {$y0 < $middle && $y1 > $middle && $x >= $from && $x < $to} { lappend crossing $net }
          }
        }
        set crossing [lsort -unique $crossing]
        lappend all {*}$crossing
        set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitchX]]
        puts $output [format "%-26s %-8s %-10s %6d %7d" $name $span $layer [llength $crossing] \
          [expr {int(($to - $from) / $pitch)}]]
      }
    }
    puts $output [format "%-26s %-8s %-10s %6d" $name all all [llength [lsort -unique $all]]]
  }
  close $output
  set input [open $file_name]
  puts [read $input]
  close $input
}
