# Recorded repairs

# Every repair of both levels lists the cells that it adds or resizes, each with the
# scene and the slack that caused it, and writes what it was asked to mend before it
# ran. checks/repair_paths.tcl holds each cell to that cause on the final layout.
#
# Setup and hold repair work against the margin of each endpoint's path group for the
# stage (flow/lib/margins.tcl, from the estimator table in the specification). Each
# endpoint within reach gets its margin as a path margin for the repair, which then
# aims at zero, and the margins are taken off again after it.
#
# STAGE.repairs has one Tcl list a line:
#   stage kind change cell master from scene slack cause snapshot
# kind is design, setup or hold, change added or resized, from the master before a
# resize (- for an added cell). For setup and hold, cause is the endpoint under its
# margin that the cell's worst path reaches, with its slack before the repair in that
# scene. A setup cell that reaches no endpoint under its margin gets -SCENE with the
# nearest endpoint, or - - -. For design, cause is the net that was over or near a
# limit before the repair, and slack is the kind of limit.
# The snapshot, STAGE.N.KIND.before, lists before the repair, one Tcl list a line:
#   setup and hold: scene endpoint slack margin group (every endpoint within 0.5 ns of
#   its margin, slack without the margin)
#   design: scene net kinds (every net over or near a limit)

source flow/lib/groups.tcl
source flow/lib/margins.tcl

# Return the master of every instance
proc instance_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Return the margin of a path group at a stage of this level
proc group_margin {stage kind group} {
  global design repair_margins
  if {![dict exists $repair_margins $design $stage $kind $group]} {
    error "repairs: no $kind margin for group $group at stage $stage of $design"
  }
  dict get $repair_margins $design $stage $kind $group
}

# Return the endpoints within reach of their group's margin in a scene
# Each endpoint's entry is its slack, margin, group and pin. A setup repair's own hold
# mending has a margin of zero, given as stage none.
proc group_endpoints {stage kind scene} {
  global design repair_margins
  set delay [expr {$kind eq "setup" ? "max" : "min"}]
  if {$stage eq "none"} {
    set reach 0.0
  } else {
    set reach [expr {[tcl::mathfunc::max {*}[dict values [dict get $repair_margins $design $stage $kind]]] + 0.5}]
  }
  set found [dict create]
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
                  -endpoint_path_count 1 -slack_max $reach] {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set start [get_full_name [get_property $path startpoint]]
    set role [expr {[regexp {/(RESET_B|SET_B)$} $name] ? ($kind eq "setup" ? "recovery" : "removal") : $kind}]
    set group [endpoint_group $design $name $start $role]
    set margin [expr {$stage eq "none" ? 0.0 : [group_margin $stage $kind $group]}]
    set slack [get_property $path slack]
    if {$slack >= $margin + 0.5 && $stage ne "none"} continue
    if {![dict exists $found $name] || $slack < [lindex [dict get $found $name] 0]} {
      dict set found $name [list $slack $margin $group $pin]
    }
  }
  return $found
}

# Return the endpoints of a scene's entries that are under their margin
proc under_margin {endpoints} {
  set targets {}
  dict for {name entry} $endpoints {
    lassign $entry slack margin
    if {$slack < $margin} { lappend targets [lindex $entry 3] }
  }
  return $targets
}

# Put each endpoint's margin on its paths in the scenes' modes, or take them off
# For setup after placement, the endpoints that meet their margins by less than 0.5 ns
# are relaxed by 0.1 ns instead while the repair runs. The repair aims up to 1.5% of the
# period beyond each endpoint's margin for the wires to come (0.10 ns at the speed grade,
# less on global routes), and would size cells on those paths, which no endpoint under
# its margin asks for. A larger relaxation lets a round give away slack that the next
# round has to win back: at 0.15 ns the channel's route stage went from 27 endpoints
# under their margins to 31 in its second round.
proc path_margins {kind causes apply} {
  global mode_scenes relax_near
  set current func
  foreach {scene mode role} $mode_scenes {
    if {![dict exists $causes $scene]} continue
    set_mode $mode
    dict for {name entry} [dict get $causes $scene] {
      lassign $entry slack margin group pin
      if {$apply && $slack < $margin} {
        set_path_margin -$kind -to $pin $margin
      } elseif {$apply && $kind eq "setup" && $relax_near} {
        set_path_margin -setup -to $pin -0.10
      } elseif {$apply && $kind ne "setup"} {
        set_path_margin -$kind -to $pin $margin
      } elseif {!$apply} {
        unset_path_exceptions -$kind -to $pin
      }
    }
  }
  set_mode $current
}

# Return the worst endpoint under its margin that a pin's paths reach, with its slack
# before the repair, or an empty list
proc endpoint_cause {pin scene delay endpoints} {
  set targets [under_margin $endpoints]
  if {![llength $targets]} { return {} }
  set best {}
  foreach path [find_timing_paths -through $pin -to $targets -path_delay $delay -scenes $scene \
                  -group_path_count 100 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set before [lindex [dict get $endpoints $name] 0]
    if {![llength $best] || $before < [lindex $best 1]} {
      set best [list $scene [format %.4f $before] $name]
    }
  }
  return $best
}

# Leave alone every cell and net off the paths to the endpoints under their margins
# Otherwise the repair's sizing step resizes cells on paths with time to spare (802
# cells for seven endpoints at the top's placement), and its buffering rebuilds whole
# trees. A net stays open where its driver feeds such a path, so that buffers can
# take the other loads off it. Returns the cells and nets that it marked.
proc hold_to_cones {causes} {
  set targets {}
  dict for {scene endpoints} $causes { lappend targets {*}[under_margin $endpoints] }
  set open_cells [dict create]
  set open_pins [dict create]
  if {[llength $targets]} {
    foreach pin [get_fanin -to $targets -flat -trace_arcs enabled] {
      if {[catch {sta::sta_to_db_pin $pin} object] || $object in {NULL ""}} continue
      dict set open_pins $object 1
      dict set open_cells [$object getInst] 1
    }
  }
  set held {}
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [dict exists $open_cells $inst]} continue
    $inst setDoNotTouch 1
    lappend held $inst
  }
  set open_nets 0
  foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [$net getSigType] in {POWER GROUND}} continue
    set open 0
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
        if {[dict exists $open_pins $iterm]} { set open 1 }
      }
    }
    if {!$driven} {
      foreach iterm [$net getITerms] {
        if {[dict exists $open_pins $iterm]} { set open 1 }
      }
    }
    if {$open} {
      incr open_nets
      continue
    }
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "repairs: setup held to [dict size $open_cells] cells and $open_nets nets on paths to [llength $targets] endpoints"
  return $held
}

# Leave alone every net that the repair's snapshot does not list
# Besides the limits, design repair sharpens the edges of nets that run ahead of reset
# pins or near blocks, where switching neighbours could flip them, which no limit asks
# for (after routing, five nets a channel). The nets of the test controls' buffer
# trees stay alone too unless they are over a slew, capacitance or fanout limit. Both
# modes hold them constant, so their length and edges cost no mode any time, and a
# net one load under the fanout limit needs no split. Nets that the repair makes are
# free. With controls_only, every other net stays free. Returns the nets that it marked.
proc hold_unlisted_nets {causes {controls_only 0}} {
  set block [ord::get_db_block]
  set listed [dict create]
  dict for {scene found} $causes {
    dict for {name kinds} $found {
      if {[regexp {(^|[ /])(slew|capacitance|fanout)([ /]|$)} $kinds]} {
        dict set listed $name limit
      } elseif {![dict exists $listed $name]} {
        dict set listed $name edge
      }
    }
  }

  # Find the test controls' buffer trees
  set controls [dict create]
  set queue {}
  foreach name {scan_en test_mode} {
    set port [$block findBTerm $name]
    if {$port ne "NULL"} { lappend queue [$port getNet] }
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $controls [$net getName]]} continue
    dict set controls [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![is_buffer $inst] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} { lappend queue [$output getNet] }
      }
    }
  }

  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
    set name [$net getName]
    if {$controls_only && ![dict exists $controls $name]} continue
    if {[dict exists $listed $name] && ([dict get $listed $name] eq "limit" || ![dict exists $controls $name])} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  puts "repairs: design repair leaves [llength $held] nets alone, [dict size $listed] listed, [dict size $controls] in the test controls' trees"
  return $held
}

proc release_held {held} {
  foreach object $held { $object setDoNotTouch 0 }
}

# Return the endpoint with the least slack before the repair that a pin's paths reach
# among all in the snapshot, for a cell that no endpoint under its margin explains
proc nearest_endpoint {pin scene delay endpoints} {
  set targets {}
  dict for {name entry} $endpoints { lappend targets [lindex $entry 3] }
  if {![llength $targets]} { return {} }
  set best {}
  foreach path [find_timing_paths -through $pin -to $targets -path_delay $delay -scenes $scene \
                  -group_path_count 100 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    set before [lindex [dict get $endpoints $name] 0]
    if {![llength $best] || $before < [lindex $best 1]} {
      set best [list $scene [format %.4f $before] $name]
    }
  }
  return $best
}

# Return the nets over a slew, capacitance or fanout limit in a scene, with the kind
proc nets_over_limits {scene} {
  set found [dict create]
  foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    with_output_to_variable text {
      report_check_types $option -violators -scenes $scene -format end
    }
    foreach line [split $text \n] {
      set words [regexp -inline -all {\S+} $line]
      if {[llength $words] < 4 || [lindex $words end] ne "(VIOLATED)"} continue
      set pin [get_pins -quiet [lindex $words 0]]
      if {$pin eq ""} {
        set pin [get_ports -quiet [lindex $words 0]]
      }
      if {$pin eq ""} continue
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set net [sta::sta_to_db_net $net]
      if {$net eq "NULL" || [clock_net $net]} continue
      set name [$net getName]
      if {![dict exists $found $name]} {
        dict set found $name $kind
      } elseif {$kind ni [dict get $found $name]} {
        dict lappend found $name $kind
      }
    }
  }
  return $found
}

# Return 1 for a net that reaches a clock pin
# Before the tree is built a gated clock is a signal net with many loads, but no
# repair buffers or sizes for it, so it is nobody's cause.
proc clock_net {net} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [string match *CLK [[$iterm getMTerm] getName]]} { return 1 }
  }
  return 0
}

# Return the nets of tie cells with more than one load
# Design repair gives each constant pin a tie cell of its own beside it.
proc shared_ties {} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      if {[llength [$net getITerms]] > 2} { dict set found [$net getName] tie_fanout }
    }
  }
  return $found
}

# Return the half perimeter in um of the box around a net's pins
proc net_span {net} {
  set box {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set pin [$iterm getBBox]
    } else {
      set pin [$inst getBBox]
    }
    lappend box [$pin xMin] [$pin yMin]
  }
  foreach bterm [$net getBTerms] {
    set pin [$bterm getBBox]
    lappend box [$pin xMin] [$pin yMin]
  }
  if {[llength $box] < 4} { return 0.0 }
  set xs [lmap {x y} $box { set x }]
  set ys [lmap {x y} $box { set y }]
  ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Return the nets that design repair treats as near a limit
# Besides the limits' violators, the repair splits nets that are one load under the
# library's fanout limit of 8, buffers nets whose pins span more than 700 um (it
# buffered a 732 um net from an o21ai_1 at the speed grade channel's placement), and
# sharpens the edges of nets that touch a block (an SRAM or a partition) or reach an
# asynchronous set or reset pin, where a slow edge is open to its neighbours. These
# are listed, so that each cell keeps its cause.
proc nets_near_limits {scene} {
  set found [dict create]
  set blocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [clock_net $net]} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads >= 7} {
      dict set found [$net getName] fanout_near
      continue
    }
    if {[net_span $net] > 700.0} {
      dict set found [$net getName] length
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set found [$net getName] block_edge
        break
      }
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        dict set found [$net getName] reset_edge
        break
      }
    }
    if {![dict exists $found [$net getName]] && [net_over_blocks $net $blocks]} {
      dict set found [$net getName] over_block
    }
  }

  # Add the nets ahead of reset pins, up through the logic from the reset port
  # The repair sharpens these as well, where switching neighbours could flip them.
  set reset_pins [get_pins -quiet {*/RESET_B */SET_B}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match *rst* [[$iterm getMTerm] getName]]} {
        lappend reset_pins {*}[get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  if {[llength $reset_pins]} {
    foreach pin [get_fanin -to $reset_pins -flat -trace_arcs enabled] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} continue
      set name [[sta::sta_to_db_net $net] getName]
      if {![dict exists $found $name]} { dict set found $name reset_ahead }
    }
  }
  return $found
}

# Return 1 where the box around a net's pins overlaps a block
# The repair sharpens the edges of nets that run over a block as well as into it.
proc net_over_blocks {net blocks} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] < 4} { return 0 }
  set left [tcl::mathfunc::min {*}$xs]
  set right [tcl::mathfunc::max {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  foreach box $blocks {
    if {[$box xMin] < $right && [$box xMax] > $left && [$box yMin] < $top && [$box yMax] > $bottom} { return 1 }
  }
  return 0
}

# Return the pins through which a repaired cell's paths are looked for
# First its output, then the drivers of the nets that it loads, up through cells that
# the same repair added: a buffer or a copy that takes loads off a late net has its
# cause on that net, not behind itself. Last the outputs of the cells that it drives,
# since a stronger driver sharpens the edge into a late cell through a side input.
proc cause_pins {cell masters} {
  set pins [list [output_pin $cell]]
  set cells [list $cell]
  set seen 0
  while {[llength $cells] && $seen < 16} {
    incr seen
    set next {}
    foreach current $cells {
      foreach input [get_pins -quiet -of_objects $current -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $input]
        if {$net eq ""} continue
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend pins $driver
          set upstream [get_cells -quiet -of_objects $driver]
          if {$upstream ne "" && ![dict exists $masters [get_full_name $upstream]]} { lappend next $upstream }
        }
      }
    }
    set cells $next
  }

  # Then the outputs of the cells that it drives, whose edges it sharpens
  set output [output_pin $cell]
  if {$output ne ""} {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output] -filter "direction == input"] {
      set driven [get_cells -quiet -of_objects $load]
      if {$driven ne ""} { lappend pins [output_pin $driven] }
    }
  }
  lsearch -all -inline -not -exact $pins ""
}

# Return the driver that each buffer hangs on, up through other buffers, by buffer
# The timing repair reuses the buffers that it takes out of a tree for the ones that it
# puts in, under their old names and often on another net. A buffer whose driver
# changes in a repair is listed as that repair's cell.
proc buffer_roots {} {
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_buffer $inst]} { dict set roots [$inst getName] [buffer_root $inst] }
  }
  return $roots
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}
}

proc buffer_root {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
    }
    if {$net eq "NULL"} { return - }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} {
      set port [lindex [$net getBTerms] 0]
      if {$port eq ""} { return - }
      return [$port getName]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} { return [$inst getName]/[[$driver getMTerm] getName] }
  }
  return -
}

# Return the first pin of a cell that drives a net
proc output_pin {cell} {
  lindex [get_pins -quiet -of_objects $cell -filter "direction == output"] 0
}

# Return the net of every instance pin, by pin
proc pin_nets {} {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$inst getName]/[[$iterm getMTerm] getName] [$net getName]
    }
  }
  return $nets
}

# Return the nets before a design repair that a changed cell bears on
# An added cell takes over loads of a net that it splits, or of a tie that it copies.
# Its input is traced up through the cells that the same repair added to the net that
# the tree hangs on, and its output down through them to the loads that it took over,
# since the first buffer of a new tree may drive only other new buffers. A resized
# cell drives its output net first, then the nets of the cells that it drives, and
# last, where it was sized down, loads its input nets less.
proc design_nets {inst change nets_before masters} {
  set found {}
  if {$change eq "added"} {
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend found [$net getName]
        foreach driver [$net getITerms] {
          if {[$driver isOutputSignal] && ![dict exists $masters [[$driver getInst] getName]]} {
            lappend queue [$driver getInst]
          }
        }
      }
    }
    set queue [list $inst]
    set seen [dict create]
    while {[llength $queue]} {
      set queue [lassign $queue current]
      if {[dict exists $seen [$current getName]]} continue
      dict set seen [$current getName] 1
      foreach iterm [$current getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          if {[$load isOutputSignal]} continue
          set key [[$load getInst] getName]/[[$load getMTerm] getName]
          if {[dict exists $nets_before $key]} {
            lappend found [dict get $nets_before $key]
          } elseif {![dict exists $masters [[$load getInst] getName]]} {
            lappend queue [$load getInst]
          }
        }
        foreach port [[$iterm getNet] getBTerms] {
          lappend found [$port getName]
        }
      }
    }
  } else {
    set inputs {}
    set old [[ord::get_db] findMaster [dict get $masters [$inst getName]]]
    set smaller [expr {[[$inst getMaster] getWidth] < [$old getWidth]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![$iterm isOutputSignal]} {
        if {$smaller} { lappend inputs [$net getName] }
        continue
      }
      lappend found [$net getName]
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        foreach other [[$load getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend found [[$other getNet] getName] }
        }
      }
    }
    lappend found {*}$inputs
  }
  lunique $found
}

# Return a list without repeats, in its first order
proc lunique {items} {
  set seen [dict create]
  set result {}
  foreach item $items {
    if {[dict exists $seen $item]} continue
    dict set seen $item 1
    lappend result $item
  }
  return $result
}

# Run a repair and list the cells that it changed with their causes
# Kind is design, setup or hold, judged in the scenes given.
proc record_repair {stage kind scenes body} {
  global build repair_lists repair_round mode_scenes
  set hold_causes [dict create]
  file mkdir $build/reports
  if {![info exists repair_round]} { set repair_round 0 }
  incr repair_round
  set snapshot $stage.$repair_round.$kind.before
  set masters [instance_masters]
  set roots [buffer_roots]
  if {$kind in {design setup}} { set nets_before [pin_nets] }

  # Write what the repair is asked to mend
  set causes [dict create]
  set output [open $build/reports/$snapshot w]
  puts $output "# [string totitle $kind] repair of stage $stage, scenes $scenes, written by flow/lib/repairs.tcl"
  foreach scene $scenes {
    if {$kind eq "design"} {
      set found [dict merge [shared_ties] [nets_near_limits $scene] [nets_over_limits $scene]]
      dict for {name value} $found { puts $output [list $scene $name $value] }
    } else {
      set found [group_endpoints $stage $kind $scene]
      dict for {name entry} $found {
        lassign $entry slack margin group
        puts $output [list $scene $name [format %.4f $slack] [format %.3f $margin] $group]
      }
    }
    dict set causes $scene $found
  }
  close $output

  # Setup repair mends slew and load and hold misses that it finds as well, so write those too
  if {$kind eq "setup"} {
    set design_snapshot $stage.$repair_round.design.before
    set output [open $build/reports/$design_snapshot w]
    puts $output "# Nets over or near a limit that setup repair of stage $stage mends, scenes $scenes, written by flow/lib/repairs.tcl"
    set design_causes [dict create]
    foreach scene $scenes {
      set found [dict merge [shared_ties] [nets_near_limits $scene] [nets_over_limits $scene]]
      dict for {name value} $found { puts $output [list $scene $name $value] }
      dict set design_causes $scene $found
    }
    close $output

    set hold_snapshot $stage.$repair_round.hold.before
    set output [open $build/reports/$hold_snapshot w]
    puts $output "# Hold misses that setup repair of stage $stage mends, scenes $scenes, written by flow/lib/repairs.tcl"
    foreach scene $scenes {
      set found [group_endpoints none hold $scene]
      dict set hold_causes $scene $found
      dict for {name entry} $found {
        lassign $entry slack margin group
        puts $output [list $scene $name [format %.4f $slack] [format %.3f $margin] $group]
      }
    }
    close $output
  }

  # Repair against each endpoint's margin, held to its causes, then take the margins off
  # Placement's design repair builds every tree and stays free but for the test
  # controls. Held to its list, it left the speed grade top's reset paths into the
  # partitions on chains of repeaters that missed by 0.24 ns once the tree was built.
  set held {}
  if {$kind ne "design"} { path_margins $kind $causes 1 }
  if {$kind eq "setup"} { set held [hold_to_cones $causes] }
  if {$kind eq "design"} { set held [hold_unlisted_nets $causes [expr {$stage eq "place"}]] }
  uplevel 1 $body
  release_held $held
  if {$kind ne "design"} { path_margins $kind $causes 0 }

  # Take the reused buffers as added, both in the list and in tracing causes
  set moved [dict create]
  dict for {name root} $roots {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [is_buffer $inst] && [buffer_root $inst] ne $root} {
      dict set moved $name 1
      dict unset masters $name
    }
  }

  # List each changed cell with the cause that its paths or its net show
  set list_file $build/reports/$stage.repairs
  if {![info exists repair_lists] || $list_file ni $repair_lists} {
    set output [open $list_file w]
    puts $output "# Cells that the repairs of stage $stage added or resized, written by flow/lib/repairs.tcl"
    lappend repair_lists $list_file
  } else {
    set output [open $list_file a]
  }
  set added 0
  set resized 0
  set uncaused 0
  set entries {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
      set change added
      set from -
      incr added
    } elseif {[dict get $masters $name] ne $master} {
      set change resized
      set from [dict get $masters $name]
      incr resized
    } else {
      continue
    }
    set cause [list - - -]
    set cell [get_cells -quiet $name]
    if {$kind eq "design"} {
      set nets [design_nets $inst $change $nets_before $masters]
      foreach scene $scenes {
        foreach net $nets {
          if {[lindex $cause 0] eq "-" && [dict exists $causes $scene $net]} {
            set cause [list $scene [join [lsort -unique [dict get $causes $scene $net]] /] $net]
          }
        }
      }
    } else {
      set delay [expr {$kind eq "setup" ? "max" : "min"}]
      foreach pin [cause_pins $cell $masters] {
        foreach scene $scenes {
          set found [endpoint_cause $pin $scene $delay [dict get $causes $scene]]
          if {[llength $found] && ([lindex $cause 0] eq "-" || [lindex $found 1] < [lindex $cause 1])} {
            set cause $found
          }
        }
        if {[lindex $cause 0] ne "-"} break
      }
    }

    # Name the nearest endpoint above the margin of a setup cell without a cause
    if {$kind eq "setup" && [lindex $cause 0] eq "-" && [output_pin $cell] ne ""} {
      foreach scene $scenes {
        set found [nearest_endpoint [output_pin $cell] $scene max [dict get $causes $scene]]
        if {[llength $found]} { set cause [lreplace $found 0 0 -$scene] }
      }
    }

    # Take a cell of the setup repair's own hold mending as a hold cell
    set cell_kind $kind
    set cell_snapshot $snapshot
    if {$kind eq "setup" && [string match -* [lindex $cause 0]] && $change eq "added" &&
        ([string match hold* $name] || [string match sg13g2_dlygate* $master])} {
      foreach scene $scenes {
        set found [endpoint_cause [output_pin $cell] $scene min [dict get $hold_causes $scene]]
        if {[llength $found]} {
          set cause $found
          set cell_kind hold
          set cell_snapshot $hold_snapshot
        }
      }
    }
    if {$kind eq "setup" && [string match -* [lindex $cause 0]]} {
      set nets [design_nets $inst $change $nets_before $masters]
      foreach scene $scenes {
        foreach net $nets {
          if {[string match -* [lindex $cause 0]] && [dict exists $design_causes $scene $net]} {
            set cause [list $scene [join [lsort -unique [dict get $design_causes $scene $net]] /] $net]
            set cell_kind design
            set cell_snapshot $design_snapshot
          }
        }
      }
    }
    lappend entries [list $stage $cell_kind $change $name $master $from {*}$cause $cell_snapshot]
  }

  foreach entry $entries {
    if {[string match -* [lindex $entry 6]]} { incr uncaused }
    puts $output $entry
  }
  close $output
  puts "repairs: $stage $kind added $added cells ([dict size $moved] of them reused) and resized $resized, $uncaused without a cause"
}

# Repair setup in mode func at slow on the endpoints under their margins, if any
# The repair sizes cells on paths that meet as well, where it runs at all, so it runs
# only where an endpoint is under its margin. It sizes nothing down, rebuilds no logic
# and leaves out its finish, which sizes every cell for slack and area. Placement
# repairs once. After placement the near endpoints are relaxed, up to three rounds
# run, and a round changes a few cells at a time where every endpoint is within
# 0.1 ns of its margin, since such a repair closes no larger miss. At placement the
# rounds traded the speed grade top's reset paths against each other.
proc repair_setup {stage {effort full}} {
  global relax_near area_per_period
  if {[info exists area_per_period]} { price_period_over_area $area_per_period }
  set relax_near [expr {$effort eq "few"}]
  set rounds [expr {$effort eq "few" ? 3 : 1}]

  # Repair again while a round leaves other endpoints under their margins, up to three rounds
  # A round may take slack from the relaxed endpoints, which the next one sees under.
  set last -1
  for {set round 1} {$round <= $rounds} {incr round} {
    set endpoints [group_endpoints $stage setup slow]
    set under [llength [under_margin $endpoints]]
    if {!$under} {
      puts "repairs: $stage setup round $round, no endpoint under its margin"
      return
    }
    if {$under == $last} break
    set worst 0.0
    dict for {name entry} $endpoints {
      lassign $entry slack margin
      set worst [expr {min($worst, $slack - $margin)}]
    }
    puts [format "repairs: %s setup round %d on %d endpoints under their margins, worst %.3f ns under" $stage $round $under [expr {-$worst}]]
    set options {-skip_last_gasp -skip_size_down -skip_remap -hold_missed_only}
    if {$effort eq "few" && $worst > -0.1} { lappend options -few_cells }

    # Keep the buffers of earlier repairs after placement
    # Taking one out leaves the design buffers below it on another net than the one
    # that they split (the speed grade channel's route stage took out a placement
    # fanout buffer above a route-stage one in every build).
    if {$stage ne "place"} { lappend options -skip_buffer_removal }
    record_repair $stage setup slow {
      repair_timing -setup -setup_margin 0.0 {*}$options
    }
    set last $under
  }
  puts "repairs: $stage setup leaves $under endpoints under their margins"
}

# Repair hold in every scene against each endpoint's margin, without padding ends that meet it
# Each setup endpoint within reach keeps its own setup margin as a path margin while
# the hold cells go in. Against zero, hold cells on the speed grade channel's receive
# ports took their setup from 0.146 ns to -0.007 ns at the final extraction.
proc repair_hold {stage} {
  global mode_scenes
  set guarded [dict create]
  foreach {scene mode role} $mode_scenes {
    set_mode $mode
    dict for {name entry} [group_endpoints $stage setup $scene] {
      lassign $entry slack margin group pin
      if {[dict exists $guarded [list $mode $name]]} continue
      set_path_margin -setup -to $pin $margin
      dict set guarded [list $mode $name] $pin
    }
  }
  set_mode func
  puts "repairs: $stage hold repair keeps the setup margins of [dict size $guarded] endpoints"
  record_repair $stage hold [scene_names] {
    repair_timing -hold -hold_margin 0.0 -hold_missed_only
  }
  dict for {key pin} $guarded {
    set_mode [lindex $key 0]
    unset_path_exceptions -setup -to $pin
  }
  set_mode func
}

# Return the number of endpoints under their hold margins in the scenes in use
proc hold_misses {stage} {
  set count 0
  foreach scene [scene_names] {
    incr count [llength [under_margin [group_endpoints $stage hold $scene]]]
  }
  return $count
}

# Take a buffer out by moving the loads of its output net to its input net
# A load may be a spare cell, which is dont_touch; it gets back the net that it
# had before the repair put the buffer in front of it.
proc bypass_buffer {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} { set output $net } elseif {[$iterm isInputSignal]} { set input $net }
  }
  if {$input eq "NULL" || $output eq "NULL" || [llength [$output getBTerms]]} { return 0 }
  set name [$inst getName]
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[$load getName] eq $name} continue
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    $load setDoNotTouch $kept
  }
  odb::dbInst_destroy $inst
  if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
  return 1
}

# Take out the hold cells of a stage that the routed paths no longer need
# The hold repair times the wires that it makes on estimates. Routed, a cell before an
# SRAM data pin read up to 30 ps more slack than the repair saw, since the pin's hold
# time falls with a slower edge. A series of hold cells, from a head to a cell whose
# output leaves the chain, is needed where a path through it, less the series' own
# delay, misses the margin of an endpoint that the repair's snapshot lists under it.
# A cell on no needed series is taken out. A series that misses by under 2 ps goes
# too, since the final extraction reads up to 2 ps apart from this one, and the path
# then keeps all but those 2 ps of its margin. Returns the number of cells taken out.
proc take_back_hold {stage} {
  global build
  set block [ord::get_db_block]

  # Read the stage's added hold cells with their scenes and snapshots
  set hold [dict create]
  set source [open $build/reports/$stage.repairs]
  foreach line [split [read $source] \n] {
    if {[string trim $line] eq "" || [string match #* $line]} continue
    lassign $line line_stage kind change cell master from scene slack cause snapshot
    if {$kind eq "hold" && $change eq "added" && [$block findInst $cell] ne "NULL"} {
      dict set hold $cell [list [string trimleft $scene -] $snapshot]
    } elseif {$change eq "added"} {
      dict unset hold $cell
    }
  }
  close $source

  # Read the endpoints under their margins in each snapshot
  set under [dict create]
  dict for {cell entry} $hold {
    set snapshot [lindex $entry 1]
    if {[dict exists $under $snapshot]} continue
    dict set under $snapshot {}
    set source [open $build/reports/$snapshot]
    foreach line [split [read $source] \n] {
      if {[string trim $line] eq "" || [string match #* $line]} continue
      lassign $line scene name slack margin
      if {$slack < $margin} { dict set under $snapshot $scene $name $margin }
    }
    close $source
  }

  # Chain the cells that drive each other, and collect each series from a head
  set next_cells [dict create]
  set leaves [dict create]
  set heads {}
  dict for {cell entry} $hold {
    set inst [$block findInst $cell]
    set driver NULL
    set following {}
    dict set leaves $cell 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {![$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [[$other getInst] getName] }
        }
        continue
      }
      if {[llength [$net getBTerms]]} { dict set leaves $cell 1 }
      foreach other [$net getITerms] {
        set load [[$other getInst] getName]
        if {[$other isOutputSignal]} continue
        if {[dict exists $hold $load]} {
          lappend following $load
        } else {
          dict set leaves $cell 1
        }
      }
    }
    if {![dict exists $hold $driver]} { lappend heads $cell }
    dict set next_cells $cell $following
  }
  set series {}
  set pending [lmap head $heads { list $head }]
  while {[llength $pending]} {
    set pending [lassign $pending run]
    set following [dict get $next_cells [lindex $run end]]
    if {[dict get $leaves [lindex $run end]] || ![llength $following]} {
      lappend series $run
    }
    foreach cell $following {
      if {$cell ni $run} { lappend pending [concat $run [list $cell]] }
    }
  }

  # Keep every cell of a series that a listed endpoint needs, judged in the cell's scene
  set needed [dict create]
  foreach run $series {
    set head [get_cells [lindex $run 0]]
    set input [get_full_name [lindex [get_pins -of_objects $head -filter "direction == input"] 0]]
    set output [get_full_name [output_pin [get_cells [lindex $run end]]]]
    foreach cell $run {
      if {[dict exists $needed $cell]} continue
      lassign [dict get $hold $cell] scene snapshot
      set scenes [expr {$scene eq "" ? [dict keys [dict get $under $snapshot]] : [list $scene]}]
      foreach scene $scenes {
        if {![dict exists $under $snapshot $scene]} continue
        set margins [dict get $under $snapshot $scene]
        set targets [get_pins -quiet [dict keys $margins]]
        if {![llength $targets]} continue
        foreach path [find_timing_paths -through $output -to $targets -path_delay min -scenes $scene \
                        -group_path_count 10000 -endpoint_path_count 1] {
          set arrivals [dict create]
          foreach point [get_property $path points] {
            dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
          }
          if {![dict exists $arrivals $input] || ![dict exists $arrivals $output]} continue
          set without [expr {[get_property $path slack] - ([dict get $arrivals $output] - [dict get $arrivals $input])}]
          set name [get_full_name [get_property $path endpoint]]
          if {[dict exists $margins $name] && $without < [dict get $margins $name] - 0.002} {
            dict set needed $cell 1
            break
          }
        }
        if {[dict exists $needed $cell]} break
      }
    }
  }

  # Take the others out
  set unneeded {}
  dict for {cell entry} $hold {
    if {![dict exists $needed $cell]} { lappend unneeded $cell }
  }
  if {[llength $unneeded]} { remove_buffers [get_cells $unneeded] }

  # Bypass the cells that remove_buffers keeps, such as one behind a port buffer
  # (RSZ-0097), by moving their loads to their input nets
  foreach cell $unneeded {
    set inst [$block findInst $cell]
    if {$inst ne "NULL"} { bypass_buffer $inst }
  }
  set removed 0
  foreach cell $unneeded {
    if {[$block findInst $cell] eq "NULL"} { incr removed }
  }
  puts "repairs: $stage takes back $removed of [dict size $hold] hold cells, [llength $unneeded] of them needed by no endpoint under its margin"
  return $removed
}

# Stop the stage where a scene other than func at slow has an endpoint under its margin
# Setup repair works on func at slow alone. The fast corner and mode shift are checked,
# and a miss there needs a look at its cause, not a repair that sizes for all scenes.
proc check_setup_scenes {stage} {
  global mode_scenes
  set misses {}
  foreach {scene mode role} $mode_scenes {
    set endpoints [group_endpoints $stage setup $scene]
    set under [under_margin $endpoints]
    puts [format "%s: setup check, mode %s, %s corner, worst %.3f ns, %d endpoints under their margins" \
      $stage $mode $role [worst_slack -max -scene $scene] [llength $under]]
    if {$scene ne "slow" && [llength $under]} {
      lappend misses "$scene [get_full_name [lindex $under 0]] and [expr {[llength $under] - 1}] more"
    }
  }
  if {[llength $misses]} {
    error "$stage: setup under the margin outside func at slow: [join $misses {, }]"
  }
}

# Write an empty list for a stage whose session ran no repair, and drop old snapshots
# A list or snapshot left by an earlier run of the stage would stand for this one.
proc close_repair_list {stage} {
  global build repair_lists
  set list_file $build/reports/$stage.repairs
  if {[info exists repair_lists] && $list_file in $repair_lists} return
  file mkdir $build/reports
  set output [open $list_file w]
  puts $output "# Cells that the repairs of stage $stage added or resized, written by flow/lib/repairs.tcl"
  close $output
  foreach snapshot [glob -nocomplain $build/reports/$stage.*.before] {
    file delete $snapshot
  }
}
