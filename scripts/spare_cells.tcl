# Spare cell groups

# Cells of a group for each contents: name, master, count
# The reduced group drops the second inverter, NAND and NOR, and with them a tie. It
# keeps one cell of every function and the flop, so a metal-only change still finds
# every gate, only fewer of each.
set spare_contents {
  full {
    inv  sg13g2_inv_1     2
    nand sg13g2_nand2_1   2
    nor  sg13g2_nor2_1    2
    mux  sg13g2_mux2_1    1
    aoi  sg13g2_a21oi_1   1
    buf  sg13g2_buf_4     1
    flop sg13g2_sdfrbpq_1 1
  }
  reduced {
    inv  sg13g2_inv_1     1
    nand sg13g2_nand2_1   1
    nor  sg13g2_nor2_1    1
    mux  sg13g2_mux2_1    1
    aoi  sg13g2_a21oi_1   1
    buf  sg13g2_buf_4     1
    flop sg13g2_sdfrbpq_1 1
  }
}
set spare_tie sg13g2_tielo
set spare_prefix spare_
set spare_tie_fanout 8

# Port bands whose groups keep their flop, each with the reason
# A port band holds only the port buffers and diodes, so a flop there would draw the
# clock, reset and scan nets of the spine across a partition, and its groups leave the
# flop out. A band named here keeps it.
set spare_band_flops {}

# Return the area of a master in um2
proc spare_master_area {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# Return the area of the level's cells, without macros, partitions, fill and decap
proc spare_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
    set area [expr {$area + [spare_master_area $master]}]
  }
  return $area
}

# Return the pins of a spare master that a tie holds low: every logic input, or a flop's data input
proc spare_tied_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$master isSequential] && [$mterm getName] ne "D"} continue
    lappend pins [$mterm getName]
  }
  return $pins
}

# Return the width and area in microns, tied inputs and ties of one group of the given contents
proc spare_group_size {kind} {
  global spare_contents spare_tie spare_tie_fanout
  set db [ord::get_db]
  set width 0.0
  set area 0.0
  set inputs 0
  foreach {name master count} [dict get $spare_contents $kind] {
    set cell [$db findMaster $master]
    set width [expr {$width + $count * [ord::dbu_to_microns [$cell getWidth]]}]
    set area [expr {$area + $count * [spare_master_area $cell]}]
    incr inputs [expr {$count * [llength [spare_tied_pins $cell]]}]
  }
  set ties [expr {int(ceil($inputs / double($spare_tie_fanout)))}]
  set tie [$db findMaster $spare_tie]
  set width [expr {$width + $ties * [ord::dbu_to_microns [$tie getWidth]]}]
  set area [expr {$area + $ties * [spare_master_area $tie]}]
  dict create width $width area $area inputs $inputs ties $ties
}

# Return the masters of one group of the given contents with their counts, ties included
proc spare_masters {kind} {
  global spare_contents spare_tie
  set masters [dict create]
  foreach {name master count} [dict get $spare_contents $kind] {
    dict incr masters $master $count
  }
  dict set masters $spare_tie [dict get [spare_group_size $kind] ties]
  return $masters
}

# Return a figure that insertion recorded in the database, or an empty string
proc spare_recorded {name} {
  set block [ord::get_db_block]
  set property [odb::dbStringProperty_find $block $name]
  if {$property eq "NULL"} {
    set property [odb::dbDoubleProperty_find $block $name]
  }
  if {$property eq "NULL"} { return "" }
  $property getValue
}

# Return the level's logic rows as boxes in microns, less the hard placement blockages
proc spare_logic_rows {} {
  set block [ord::get_db_block]
  set blockages {}
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach blockage $blockages {
      lassign $blockage x_low y_low x_high y_high
      if {$y_low >= [$box yMax] || $y_high <= [$box yMin]} continue
      set cut {}
      foreach piece $pieces {
        lassign $piece low high
        if {$x_high <= $low || $x_low >= $high} {
          lappend cut $piece
          continue
        }
        if {$x_low > $low} { lappend cut [list $low $x_low] }
        if {$x_high < $high} { lappend cut [list $x_high $high] }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece low high
      lappend rows [list [ord::dbu_to_microns $low] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns $high] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  return $rows
}

# Return the net that equals the reset select's output, test_mode ? rst_n : the reset register
# Synthesis merges the select into the gates after it, so the net is found by its
# function: every net near the register is simulated for the eight input values.
# Of the nets that match, the one nearest the register is taken, so that the spare
# flops' reset load stays off the later copies that drive the partitions' rst_n.
proc spare_reset_net {register} {
  set block [ord::get_db_block]
  set candidates {}
  set depths [dict create]
  set frontier [list [[[$block findInst $register] findITerm Q] getNet]]
  for {set depth 1} {$depth <= 4} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach output [$inst getITerms] {
          set driven [$output getNet]
          if {[$output getIoType] ne "OUTPUT" || $driven eq "NULL" || $driven in $candidates} continue
          lappend candidates $driven
          dict set depths $driven $depth
          lappend next $driven
        }
      }
    }
    set frontier $next
  }
  set register_sta [get_pins $register/Q]
  set matches $candidates
  foreach values {{0 0 0} {0 0 1} {0 1 0} {0 1 1} {1 0 0} {1 0 1} {1 1 0} {1 1 1}} {
    lassign $values test reset stage
    set_case_analysis $test [get_ports test_mode]
    set_case_analysis $reset [get_ports rst_n]
    set_case_analysis $stage $register_sta
    set wanted [expr {$test ? $reset : $stage}]
    set kept {}
    foreach net $matches {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[sta::pin_sim_logic_value $pin] eq $wanted} { lappend kept $net }
      }
    }
    set matches $kept
    unset_case_analysis [get_ports {test_mode rst_n}]
    unset_case_analysis $register_sta
  }
  if {![llength $matches]} {
    error "spare cells: no net equals the reset select behind $register"
  }
  set nearest [tcl::mathfunc::min {*}[lmap net $matches { dict get $depths $net }]]
  set matches [lmap net $matches { expr {[dict get $depths $net] == $nearest ? $net : [continue]} }]
  set matches [lsort -integer -decreasing -command {apply {{a b} {
    expr {[llength [$a getITerms]] - [llength [$b getITerms]]}
  }}} $matches]
  return [lindex $matches 0]
}

# Return the port bands that the floorplan recorded, as a list of name and box in um
proc spare_port_bands {} {
  set property [odb::dbStringProperty_find [ord::get_db_block] port_bands]
  if {$property eq "NULL"} {
    error "spare cells: the database records no port bands"
  }
  $property getValue
}

# Return the port band that holds a point in um, or - for the logic rows
proc spare_band_at {x y} {
  foreach {name box} [spare_port_bands] {
    lassign $box x_low y_low x_high y_high
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} { return $name }
  }
  return -
}

# Return whether a group in a band holds a flop
proc spare_band_keeps_flop {band} {
  global spare_band_flops
  expr {$band eq "-" || [dict exists $spare_band_flops $band]}
}

# Write the level's logic rows and regions for the grid, and the width of a group
proc spare_write_plan {plan_file reach member_regions {width 0}} {
  set block [ord::get_db_block]
  set plan [open $plan_file w]
  puts $plan "reach $reach"
  if {$width > 0} {
    puts $plan "width $width"
  }
  foreach row [spare_logic_rows] {
    puts $plan "row $row"
  }
  foreach region [$block getRegions] {
    set kind [expr {[$region getName] in $member_regions ? "member" : "closed"}]
    foreach box [$region getBoundaries] {
      puts $plan [format "region %s %.3f %.3f %.3f %.3f %s" [$region getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $kind]
    }
  }
  close $plan
}

# Return the row under a point in microns
proc spare_row_at {x y} {
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$x_dbu >= [$box xMin] && $x_dbu < [$box xMax] && $y_dbu >= [$box yMin] && $y_dbu < [$box yMax]} {
      return $row
    }
  }
  error "spare cells: no row at $x $y"
}

# Plan the groups of one contents on the level's rows and return their centres
proc spare_plan {plan_dir reach member_regions kind} {
  set plan_file $plan_dir/spare_plan_$kind.txt
  set groups_file $plan_dir/spare_groups_$kind.txt
  spare_write_plan $plan_file $reach $member_regions [dict get [spare_group_size $kind] width]
  puts [exec python3 scripts/spare_grid.py $plan_file $groups_file]
  set source [open $groups_file]
  set lines [split [string trim [read $source]] \n]
  close $source
  return $lines
}

# Tie a group's inputs low, at most spare_tie_fanout on a tie, and return the ties
proc spare_tie_low {stem inputs} {
  global spare_tie spare_tie_fanout
  set block [ord::get_db_block]
  set ties [expr {int(ceil([llength $inputs] / double($spare_tie_fanout)))}]
  set share [expr {int(ceil([llength $inputs] / double($ties)))}]
  set cells {}
  for {set t 0} {$t < $ties} {incr t} {
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${stem}_tie$t]
    set low [odb::dbNet_create $block ${stem}_low$t]
    [$tie findITerm L_LO] connect $low
    foreach iterm [lrange $inputs [expr {$t * $share}] [expr {($t + 1) * $share - 1}]] {
      $iterm connect $low
    }
    lappend cells $tie
  }
  return $cells
}

# Plan the groups on the level's rows and add them before the chains and the tree
# Regions named in member_regions get one group as a member, and no other group
# stands in any region. Each flop's clock joins the ungated clock root and its reset
# the reset select's output, so the tree balances it and reset clears it like any flop.
# The groups are full while they take at most share_target percent of the cell area on
# the planned grid, else reduced. The share is taken before placement repair adds its
# buffers, so it only falls by the time the floorplan check judges it against 3%.
# SPARE_SHARE_TARGET overrides share_target, to try the other contents on a level.
proc insert_spare_cells {plan_dir reach member_regions reset_register share_target} {
  global spare_contents spare_prefix
  set block [ord::get_db_block]
  set db [ord::get_db]
  if {[info exists ::env(SPARE_SHARE_TARGET)]} {
    set share_target $::env(SPARE_SHARE_TARGET)
  }

  # Plan full groups, and reduced ones if the full ones take more than the target share
  set cell_area [spare_cell_area]
  set lines [spare_plan $plan_dir $reach $member_regions full]
  set spare_area [expr {[llength $lines] * [dict get [spare_group_size full] area]}]
  set full_share [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]
  if {$full_share <= $share_target} {
    set kind full
    puts [format "spare cells: full groups, %d of them take %.2f%% of the cell area on the planned grid, within the %.2f%% target" \
      [llength $lines] $full_share $share_target]
  } else {
    set kind reduced
    puts [format "spare cells: %d full groups would take %.2f%% of the cell area on the planned grid, over the %.2f%% target" \
      [llength $lines] $full_share $share_target]
    set lines [spare_plan $plan_dir $reach $member_regions reduced]
    set spare_area [expr {[llength $lines] * [dict get [spare_group_size reduced] area]}]
    puts [format "spare cells: reduced groups, %d of them take %.2f%% of the cell area on the planned grid" \
      [llength $lines] [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]]
  }
  set contents [dict get $spare_contents $kind]
  set width [dict get [spare_group_size $kind] width]

  # Record the choice for the floorplan check and the reports
  odb::dbStringProperty_create $block spare_group_contents $kind
  odb::dbStringProperty_create $block spare_group_masters [spare_masters $kind]
  odb::dbDoubleProperty_create $block spare_full_share $full_share
  odb::dbDoubleProperty_create $block spare_share_target $share_target

  # Find the nets that every group joins
  set clock_net [[$block findBTerm clk] getNet]
  set scan_enable [$block findNet scan_en]
  set reset_net [spare_reset_net $reset_register]
  puts "spare cells: clock [$clock_net getName], scan enable [$scan_enable getName], reset [$reset_net getName]"

  # Build each group at its centre, its inputs tied low, without a flop in a port band
  set spares {}
  set band_groups 0
  foreach line $lines {
    lassign $line index x y rows region
    set stem $spare_prefix$index
    set inputs {}
    set cells {}
    set band [spare_band_at $x $y]
    set keep_flop [spare_band_keeps_flop $band]
    if {$band ne "-"} {
      incr band_groups
      puts "spare cells: $stem in port band $band [expr {$keep_flop ? "keeps its flop" : "without a flop"}]"
    }
    foreach {name master count} $contents {
      set cell [$db findMaster $master]
      if {[$cell isSequential] && !$keep_flop} continue
      set tied [spare_tied_pins $cell]
      for {set n 0} {$n < $count} {incr n} {
        set inst [odb::dbInst_create $block $cell [expr {$count > 1 ? "${stem}_$name$n" : "${stem}_$name"}]]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {$pin in $tied} {
            lappend inputs $iterm
            continue
          }
          switch $pin {
            CLK { $iterm connect $clock_net }
            SCE { $iterm connect $scan_enable }
            RESET_B { $iterm connect $reset_net }
          }
        }
      }
    }
    set ties [spare_tie_low $stem $inputs]
    lappend cells {*}$ties
    set ties [llength $ties]

    # Lay the group out in a row, centred on its point, each tie beside its loads
    set order {}
    set per_tie [expr {int(ceil([llength $cells] / double($ties + 1)))}]
    set logic [lsearch -all -inline -not -glob [lmap inst $cells { $inst getName }] *_tie*]
    for {set t 0} {$t < $ties} {incr t} {
      lappend order ${stem}_tie$t {*}[lrange $logic [expr {$t * $per_tie}] [expr {($t + 1) * $per_tie - 1}]]
    }
    lappend order {*}[lrange $logic [expr {$ties * $per_tie}] end]

    # Give a group that its row is too short for two rows of half its cells
    set lines_of_cells [list $order]
    if {$rows == 2} {
      set half [expr {$width / 2}]
      set first {}
      set taken 0.0
      foreach name $order {
        if {$taken < $half} { lappend first $name }
        set taken [expr {$taken + [ord::dbu_to_microns [[[$block findInst $name] getMaster] getWidth]]}]
      }
      set lines_of_cells [list $first [lrange $order [llength $first] end]]
    }
    set row_y $y
    foreach names $lines_of_cells {
      set row [spare_row_at $x $row_y]
      set row_box [$row getBBox]
      set site [[$row getSite] getWidth]
      set span [expr {[ord::dbu_to_microns [tcl::mathop::+ {*}[lmap name $names { [[$block findInst $name] getMaster] getWidth }]]]}]
      set cursor [expr {[$row_box xMin] + round(([ord::microns_to_dbu [expr {$x - $span / 2}]] - [$row_box xMin]) / double($site)) * $site}]
      set cursor [expr {max($cursor, [$row_box xMin])}]
      foreach name $names {
        set inst [$block findInst $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $cursor [$row_box yMin]
        $inst setPlacementStatus FIRM
        set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
        if {$region ne "-"} {
          [$block findGroup $region] addInst $inst
        }
        lappend spares $inst
      }
      if {$cursor > [$row_box xMax]} {
        error "spare cells: group $stem runs past its row"
      }
      set row_y [expr {[catch {spare_row_at $x [expr {$y + 3.78}]}] ? $y - 3.78 : $y + 3.78}]
    }
  }

  # Hold the groups where they stand and keep them from repair
  spare_dont_touch 0
  set area [tcl::mathop::+ {*}[lmap inst $spares { spare_master_area [$inst getMaster] }]]
  puts [format "spare cells: %d %s groups, %d of them in port bands, %d cells, %.0f um2" \
    [llength $lines] $kind $band_groups [llength $spares] $area]
}

# Keep the spare cells from repair, sizing and buffer removal
# The flops stay free until the tree is built, since the tree builder stops at a
# dont-touch sink.
proc spare_dont_touch {with_flops} {
  global spare_prefix
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match $spare_prefix* $name]} continue
    if {!$with_flops && [[$inst getMaster] isSequential]} continue
    lappend names $name
  }
  set_dont_touch [get_cells $names]
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $spare_prefix* [$net getName]]} { lappend nets [$net getName] }
  }
  if {[llength $nets]} {
    set_dont_touch [get_nets $nets]
  }
  puts "spare cells: [llength $names] cells and [llength $nets] tie nets kept as placed"
}

# Return the clock root that a flop's clock pin reaches through buffers, or the gate that stops it
proc spare_clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    if {$net eq "NULL"} { return "open" }
    if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver $iterm }
    }
    if {$driver eq ""} { return "undriven net [$net getName]" }
    set cell [$driver getInst]
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "gate [$cell getName] ([[$cell getMaster] getName])" }
    set net [[lindex $inputs 0] getNet]
  }
  return "no root within 40 cells"
}

# Return the figures of a spare reach file as a dict of lists
proc spare_read_reach {path} {
  set figures [dict create]
  set source [open $path]
  foreach line [split [string trim [read $source]] \n] {
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $source
  return $figures
}

# Write the spare report and return its main figures
# Spares in the used dict (name to master and use) count as logic and are listed with
# their use. The reach still counts them, as the groups stand where they were placed.
proc spare_report {report_file plan_dir used} {
  global spare_prefix
  set block [ord::get_db_block]
  set plan_file $plan_dir/spare_reach_plan.txt
  set cells_file $plan_dir/spare_cells.txt
  set reach_file $plan_dir/spare_reach.txt
  spare_write_plan $plan_file 120.0 {}

  # Sum the areas and list the cells by group
  set cell_area 0.0
  set spare_area 0.0
  set used_area 0.0
  set groups [dict create]
  set used_groups {}
  set cells [open $cells_file w]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
    set area [spare_master_area $master]
    set cell_area [expr {$cell_area + $area}]
    if {![regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group]} continue
    set box [$inst getBBox]
    puts $cells [format "%s %.3f %.3f %.3f %.3f" $group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if {[dict exists $used [$inst getName]]} {
      set used_area [expr {$used_area + $area}]
      lappend used_groups $group
      continue
    }
    set spare_area [expr {$spare_area + $area}]
    dict lappend groups $group $inst
  }
  close $cells
  puts [exec python3 scripts/spare_grid.py $plan_file $reach_file --measure $cells_file]
  set reach [spare_read_reach $reach_file]
  lassign [dict get $reach cell] to_cell cell_x cell_y
  lassign [dict get $reach centre] to_centre centre_x centre_y
  set share [expr {100.0 * $spare_area / $cell_area}]

  # Write the summary: area, contents, the reach to a cell and to a centre
  set report [open $report_file w]
  set kind [spare_recorded spare_group_contents]
  puts $report [format "spare groups %d, %s, cells %d, area %.0f um2, %.2f%% of %.0f um2 of cells" \
    [dict size $groups] [expr {$kind eq "" ? "contents not recorded" : "$kind contents"}] \
    [llength [concat {*}[dict values $groups]]] $spare_area $share $cell_area]
  if {$kind ne ""} {
    puts $report "group contents: [join [lmap {master count} [spare_recorded spare_group_masters] { expr {"$count $master"} }] {, }]"
    set full_share [spare_recorded spare_full_share]
    set target [spare_recorded spare_share_target]
    puts $report [format "chosen at insertion: full groups %.2f%% of the cell area on the planned grid, %s the %.2f%% target" \
      $full_share [expr {$full_share <= $target ? "within" : "over"}] $target]
  }
  if {[dict size $used]} {
    puts $report [format "used spares %d, area %.0f um2, counted as logic cells" [dict size $used] $used_area]
  }
  puts $report [format "farthest logic row point from the nearest cell of a group:  %6.1f um, at %.1f %.1f um (limit 120 um)" \
    $to_cell $cell_x $cell_y]
  puts $report [format "farthest logic row point from the nearest group centre:     %6.1f um, at %.1f %.1f um" \
    $to_centre $centre_x $centre_y]
  puts $report "logic row points by distance to the nearest group centre:\
    [join [lmap {percent distance} [dict get $reach percentiles] { format "%d%% within %.1f um" $percent $distance }] {, }]"
  if {[dict size $used]} {
    puts $report "reach counted over all [lindex [dict get $reach groups] 0] groups and their used spares, which lie in [lsort -dictionary -unique $used_groups]"
  }

  # Write the histogram of the distance to the nearest group centre
  set bins [lassign [dict get $reach histogram] bin]
  set points [tcl::mathop::+ {*}$bins]
  puts $report ""
  puts $report [format "%-22s %8s %7s" "centre distance (um)" points share]
  set low 0.0
  foreach count $bins {
    puts $report [format "%6.0f to %6.0f      %8d %6.1f%%" $low [expr {$low + $bin}] $count [expr {100.0 * $count / $points}]]
    set low [expr {$low + $bin}]
  }

  # Write one line a group
  puts $report ""
  puts $report [format "%-10s %5s %9s %9s %-26s %-20s %-10s %-24s %-20s %s" group cells x y region band contents flop_clock flop_reset flop_scan_in]
  foreach group [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $group]
    set x_low inf
    set y_low inf
    set x_high -inf
    set y_high -inf
    set region "-"
    set flop ""
    foreach inst $members {
      set box [$inst getBBox]
      set x_low [expr {min($x_low, [$box xMin])}]
      set y_low [expr {min($y_low, [$box yMin])}]
      set x_high [expr {max($x_high, [$box xMax])}]
      set y_high [expr {max($y_high, [$box yMax])}]
      if {[$inst getGroup] ne "NULL"} { set region [[$inst getGroup] getName] }
      if {[[$inst getMaster] isSequential]} { set flop $inst }
    }
    set clock "-"
    set reset "-"
    set scan "-"
    if {$flop ne ""} {
      set clock [string map {" " :} [spare_clock_source $flop]]
      set reset [[[$flop findITerm RESET_B] getNet] getName]
      set scan_net [[$flop findITerm SCD] getNet]
      set scan [expr {$scan_net eq "NULL" ? "open" : [$scan_net getName]}]
    }
    set x [ord::dbu_to_microns [expr {($x_low + $x_high) / 2}]]
    set y [ord::dbu_to_microns [expr {($y_low + $y_high) / 2}]]
    set band [spare_band_at $x $y]
    set contents [expr {$kind eq "" ? "-" : $kind}]
    if {$flop eq ""} {
      append contents ",no-flop"
    } elseif {$band ne "-"} {
      append contents ",flop"
    }
    puts $report [format "%-10s %5d %9.2f %9.2f %-26s %-20s %-10s %-24s %-20s %s" $group [llength $members] \
      $x $y $region $band $contents $clock $reset $scan]
  }

  # List the used spares with their places and uses
  if {[dict size $used]} {
    puts $report ""
    puts $report [format "%-20s %-18s %9s %9s %s" used_spare master x y use]
    foreach name [lsort -dictionary [dict keys $used]] {
      set box [[$block findInst $name] getBBox]
      lassign [dict get $used $name] master use
      puts $report [format "%-20s %-18s %9.2f %9.2f %s" $name $master \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] $use]
    }
  }
  close $report
  puts [format "spare cells: %.2f%% of the cell area, %.1f um from a cell and %.1f um from a centre at most, report in %s" \
    $share $to_cell $to_centre $report_file]
  dict create groups [dict size $groups] spare_area $spare_area cell_area $cell_area share $share \
    to_cell $to_cell to_centre $to_centre kind $kind
}

# Report every group, its cells' reach over the logic rows and its share of the cell area
proc report_spares {report_file plan_dir} {
  spare_report $report_file $plan_dir {}
}

# Set the placement status of every spare cell
proc spare_status {status} {
  global spare_prefix
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $spare_prefix* [$inst getName]]} {
      $inst setPlacementStatus $status
      incr count
    }
  }
  puts "spare cells: $count cells $status"
}

# Legalize with the spare groups free to move aside, then hold them again
# The tree's own buffers are placed and held on fixed spots, which a group may cover.
proc legalize_around_spares {} {
  spare_status PLACED
  detailed_placement
  spare_status FIRM
}
