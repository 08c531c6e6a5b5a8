# Floorplan and scan target check

set level $::env(LEVEL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set faults 0

# Report one result and count the faults
proc verdict {name ok detail} {
  global faults
  if {$ok} {
    puts "check $name: ok ($detail)"
  } else {
    puts "check $name: FAIL ($detail)"
    incr faults
  }
}

proc microns {dbu} {
  ord::dbu_to_microns $dbu
}

# Return a recorded figure of the floorplan stage
proc figure {name} {
  set property [odb::dbDoubleProperty_find [ord::get_db_block] $name]
  if {$property eq "NULL"} {
    error "the database lacks the floorplan figure $name"
  }
  $property getValue
}

# Return the die edge that a port's pin lies on
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set pins [$bterm getBPins]
  if {![llength $pins]} { return none }
  set box [[lindex $pins 0] getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

# Targets of each level
if {$level eq "ec_channel"} {
  set min_layer Metal2
  set max_layer TopMetal1
  set supply_layer TopMetal1
  set chains 2
  set spare_regions {}
  set pin_sides {
    clk west
    rst_n west frame_start west scan_en west test_mode west scan_in* west scan_out* west
    link_* west chain_* west cancel_* west
    tx_* east rx_* east
  }
} elseif {$level eq "dahlgren_ec"} {
  set min_layer Metal2
  set max_layer TopMetal2
  set supply_layer TopMetal2
  set chains 8
  set spare_regions {capture_u_engine_u_bank0 capture_u_engine_u_bank3}
  set pin_sides {
    rx0_* west rx1_* west tx0_* west tx1_* west
    rx2_* east rx3_* east tx2_* east tx3_* east
    clk south rst_n south cancel* south cfg_* south rsp_* south scan_* south test_mode south
  }
} else {
  error "no targets for level $level"
}
puts "floorplan check of $level in $::env(DATABASE)"

# Routing layers
set low [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
set high [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
verdict routing_layers [expr {$low eq $min_layer && $high eq $max_layer}] "$low to $high, target $min_layer to $max_layer"

# Utilization of the rows outside macros and halos
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
if {$level eq "ec_channel"} {
  set planned [figure planned_utilization]
  set sized [expr {[figure synthesized_cell_area] / $row_area}]
  verdict utilization [expr {abs($sized - $planned) <= 0.02}] \
    [format "synthesized cells fill %.1f%% of the free rows, target %.0f%%" [expr {100 * $sized}] [expr {100 * $planned}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "placed cells fill %.1f%% of the free rows" [expr {100 * $placed_area / $row_area}]]

# Keep-outs around macros
set halo [ord::microns_to_dbu [figure macro_halo]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo
        && [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      if {$intruders < 5} { puts "  [$inst getName] lies within the halo of [$macro getName]" }
      incr intruders
    }
  }
}
verdict keepouts [expr {$intruders == 0}] "$intruders cells within [figure macro_halo] um of a macro"

# Pin sides
set misplaced {}
foreach {pattern side} $pin_sides {
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] ne "SIGNAL"} continue
    set found [pin_side $bterm]
    if {$found ne $side} { lappend misplaced "[$bterm getName] on $found" }
  }
}
verdict pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 4]"

# Input port buffers of the top
# Every input but the clock must drive exactly one buffer, whose input pin lies
# within 50 um (x plus y) of the port's pin. A longer port wire gives the hand-off
# driver a delay that the top's timing views cannot hold.
if {$level eq "dahlgren_ec"} {
  set port_reach 50.0
  set port_faults {}
  set distances {}
  set inputs 0
  set worst_port none
  set worst_distance 0.0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
    incr inputs
    set net [$bterm getNet]
    set loads [expr {$net eq "NULL" ? {} : [$net getITerms]}]
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
      lappend port_faults "$name [llength $loads] loads"
      continue
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [[$load getMTerm] getName] ne "A"} {
      lappend port_faults "$name into [$inst getName]/[[$load getMTerm] getName]"
      continue
    }
    if {![$inst isPlaced] || ![llength [$bterm getBPins]]} {
      lappend port_faults "$name unplaced"
      continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set box [$load getBBox]
    set distance [microns [expr {abs([$pin xMin] + [$pin xMax] - [$box xMin] - [$box xMax]) / 2
                                 + abs([$pin yMin] + [$pin yMax] - [$box yMin] - [$box yMax]) / 2}]]
    lappend distances $distance
    if {$distance > $worst_distance} {
      set worst_port $name
      set worst_distance $distance
    }
    if {$distance > $port_reach} { lappend port_faults [format "%s at %.1f um" $name $distance] }
  }
  set median [expr {[llength $distances] ? [lindex [lsort -real $distances] [expr {[llength $distances] / 2}]] : 0.0}]
  set listed [expr {[llength $port_faults] ? " ([join [lrange $port_faults 0 3] {, }])" : ""}]
  verdict port_buffers [expr {$inputs > 0 && ![llength $port_faults]}] \
    [format "%d inputs, %d off the rule%s, worst %s at %.1f um, median %.1f um, limit %.0f um" \
      $inputs [llength $port_faults] $listed $worst_port $worst_distance $median $port_reach]
}

# Supply pins
set wrong 0
set supply_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr supply_pins
      if {[[$box getTechLayer] getName] ne $supply_layer} { incr wrong }
    }
  }
}
verdict supply_pins [expr {$supply_pins > 0 && $wrong == 0}] "$supply_pins shapes, $wrong off $supply_layer"

# Macro places and orientations
set core [$block getCoreArea]
set die [$block getDieArea]
if {$level eq "ec_channel"} {
  set coefficient {}
  foreach macro $macros {
    set master [[$macro getMaster] getName]
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {$master eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
      lappend coefficient $macro
      verdict "orientation [$macro getName]" [expr {$orient eq "R0"}] "$orient, target R0 with pins facing south"
      verdict "north edge [$macro getName]" [expr {abs([$core yMax] - $halo - [$box yMax]) <= 1000}] \
        "[format %.2f [microns [expr {[$core yMax] - [$box yMax]}]]] um below the core edge"
    } elseif {$master eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
      set spectrum $macro
      verdict "orientation [$macro getName]" [expr {$orient eq "MX"}] "$orient, target MX with pins facing north"
    } else {
      set work $macro
      verdict "orientation [$macro getName]" [expr {$orient eq "MX"}] "$orient, target MX with pins facing north"
      verdict "south edge [$macro getName]" [expr {abs([$box yMin] - [$core yMin] - $halo) <= 1000}] \
        "[format %.2f [microns [expr {[$box yMin] - [$core yMin]}]]] um above the core edge"
    }
  }
  lassign $coefficient first second
  verdict "coefficient strip" [expr {[[$first getBBox] yMin] == [[$second getBBox] yMin]}] "side by side"
  verdict "spectrum strip" [expr {[[$spectrum getBBox] yMax] < [[$first getBBox] yMin] && [[$spectrum getBBox] yMin] > [[$work getBBox] yMax]}] \
    "between the coefficient SRAMs and the workspace"
} else {
  set partitions {}
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set partition_orientations {u_channel0 R180 u_channel1 MY u_channel2 R0 u_channel3 MX}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "ec_channel"} continue
    lappend partitions $macro
    set orient [$macro getOrient]
    set name [$macro getName]
    set target [expr {[dict exists $partition_orientations $name] ? [dict get $partition_orientations $name] : "none"}]
    verdict "orientation $name" [expr {$orient eq $target}] "$orient, target $target with the spine side and link pins towards the waist"
  }

  # Banks at the spine's ends, pins towards the waist, north pair against the core's edge
  set north_banks {}
  set south_banks {}
  foreach macro $macros {
    if {[[$macro getMaster] getName] ne "RM_IHPSG13_1P_256x48_c2_bm_bist"} continue
    set box [$macro getBBox]
    set orient [$macro getOrient]
    if {[$box yMin] > $middle_y} {
      lappend north_banks $macro
      verdict "orientation [$macro getName]" [expr {$orient eq "R0"}] "$orient, target R0 with pins facing the waist"
    } else {
      lappend south_banks $macro
      verdict "orientation [$macro getName]" [expr {$orient eq "MX"}] "$orient, target MX with pins facing the waist"
    }
  }
  verdict "bank pairs" [expr {[llength $north_banks] == 2 && [llength $south_banks] == 2}] \
    "[llength $north_banks] north, [llength $south_banks] south"
  set top_edge [tcl::mathfunc::max {*}[lmap macro $north_banks { [$macro getBBox] yMax }]]
  verdict "north edge banks" [expr {[$core yMax] - $top_edge <= 4000}] \
    "[format %.2f [microns [expr {[$core yMax] - $top_edge}]]] um below the core edge"
  set expected {u_channel0 {west north} u_channel1 {west south} u_channel2 {east south} u_channel3 {east north}}
  foreach macro $partitions {
    set box [$macro getBBox]
    set found [list [expr {[$box xMax] <= $middle ? "west" : "east"}] [expr {[$box yMin] >= $middle_y ? "north" : "south"}]]
    set name [lindex [split [$macro getName] .] end]
    verdict "quadrant $name" [expr {[dict exists $expected $name] && [dict get $expected $name] eq $found}] $found
  }
  foreach side {west east} {
    set boxes {}
    foreach macro $partitions {
      set box [$macro getBBox]
      if {([$box xMax] <= $middle) == ($side eq "west")} { lappend boxes $box }
    }
    lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper
    set channel [microns [expr {[$upper yMin] - [$lower yMax]}]]
    verdict "channel $side" [expr {$channel >= 0 && $channel <= 40.0}] "[format %.2f $channel] um between the partitions"
  }
}

# Scan chains
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL"} { incr scan_flops; continue }
  if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL"} { incr plain_flops }
}
verdict scan_flops [expr {$plain_flops == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain_flops plain"

# Return the next element of a chain on a net, through the buffers and inverter pairs of repair
proc chain_next {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port $bterm] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list flop $inst]
      } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[string match scan_out_gate* [$inst getName]] && $pin eq "A"} {
        lappend found [list gate $inst]
      } elseif {[string match scan_entry_gate* [$inst getName]] && $pin eq "A"} {
        lappend found [list entry $inst]
      } elseif {[string match scan_in* $pin] && [[$inst getMaster] isBlock]} {
        lappend found [list partition $iterm]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set visited 0
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [$bterm getNet]
  set flops 0
  set path {}
  set end ""
  set through ""
  for {set step 0} {$step < 200000 && $net ne "NULL"} {incr step} {
    set next [chain_next $net]
    if {[llength $next] != 1} {
      set end "[llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    lappend path $kind
    if {$kind eq "flop"} {
      incr flops
      set net [[$object findITerm Q] getNet]
    } elseif {$kind eq "partition"} {
      set through [[$object getInst] getName]
      set pin [string map {scan_in scan_out} [[$object getMTerm] getName]]
      set net [[[$object getInst] findITerm $pin] getNet]
    } elseif {$kind eq "latch"} {
      set net [[$object findITerm Q] getNet]
    } else {
      set net [[$object findITerm X] getNet]
    }
  }
  incr visited $flops
  set tail [lrange $path end-1 end]
  if {$level eq "ec_channel"} {
    set shape_ok [expr {$tail eq {latch gate}}]
  } else {
    set entry [lsearch $path entry]
    set shape_ok [expr {[llength [lsearch -all $path partition]] == 1 && [lindex $path end] eq "gate"
                        && $entry >= 0 && [lindex $path [expr {$entry + 1}]] eq "partition"
                        && $through eq "u_channel[expr {$chain / 2}]"}]
  }
  set ok [expr {$end eq "scan_out\[$chain\]" && $flops > 0 && $shape_ok}]
  verdict "chain $chain" $ok "$flops flops, [expr {$through ne "" ? "through $through, " : ""}]ends at $end"
}
verdict "chain cover" [expr {$visited == $scan_flops}] "$visited of $scan_flops scan flops on the chains"

# Spare cells
source scripts/used_spares.tcl
set spare_groups [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group]} { dict lappend spare_groups $group $inst }
}
set group_count [dict size $spare_groups]
verdict spare_groups [expr {$group_count > 0}] "$group_count groups named $spare_prefix*"

# Spares that a change has put to work
# They are logic now, so the tie, output and flop pin rules pass over them, while
# the contents, the placement and the hold still apply.
set used_path [used_spares_path]
if {[catch {read_used_spares $used_path} used_spares]} {
  verdict spare_used 0 $used_spares
  puts "floorplan check: $faults faults"
  exit 1
}
set unknown {}
dict for {name entry} $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend unknown "$name missing"
  } elseif {[[$inst getMaster] getName] ne [lindex $entry 0]} {
    lappend unknown "$name is a [[$inst getMaster] getName]"
  }
}
if {$used_path ne ""} {
  verdict spare_used [expr {![llength $unknown]}] \
    "[dict size $used_spares] cells in $used_path, [llength $unknown] unknown or of another master [lrange $unknown 0 3]"
}

# Return the nets that a pin reaches backwards through buffers and inverter pairs
# Nets behind an odd number of inverters are left out.
proc through_buffers {net} {
  set inverted 0
  set found {}
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    if {!$inverted} { lappend found $net }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_inv_* $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  return $found
}

# Return the nets that a pin reaches backwards through buffers and inverters, each with
# the parity of the inverters on the way
proc through_inverters {net} {
  set inverted 0
  set found {}
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    lappend found [list $net $inverted]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
    if {[string match sg13g2_inv_* $master]} { set inverted [expr {!$inverted}] }
    set net [[$driver findITerm A] getNet]
  }
  return $found
}

# Hold the recorded contents to their definition and to the choice by share
# Insertion records the contents it chose, and every group must hold exactly those.
set spare_kind [spare_recorded spare_group_contents]
set wanted [spare_recorded spare_group_masters]
if {$spare_kind ni [dict keys $spare_contents] || $wanted eq ""} {
  verdict spare_choice 0 "the database records no known group contents ([expr {$spare_kind eq "" ? "none" : $spare_kind}])"
  set wanted {}
} else {
  set full_share [spare_recorded spare_full_share]
  set share_target [spare_recorded spare_share_target]
  set expected [expr {$full_share <= $share_target ? "full" : "reduced"}]
  set defined [spare_masters $spare_kind]
  set same [expr {[dict size $wanted] == [dict size $defined]}]
  dict for {master number} $defined {
    if {![dict exists $wanted $master] || [dict get $wanted $master] != $number} { set same 0 }
  }
  verdict spare_choice [expr {$spare_kind eq $expected && $same}] [format "%s contents%s, full groups %.2f%% of the cell area on the planned grid against a %.2f%% target" \
    $spare_kind [expr {$same ? "" : " recorded off their definition"}] $full_share $share_target]
}

# Find the port band of each group from its centre
# A check that cannot find the bands fails, since it cannot judge the groups there.
set group_bands [dict create]
set bands_known [expr {![catch {spare_port_bands} port_bands]}]
if {!$bands_known} {
  verdict spare_bands 0 $port_bands
  set port_bands {}
}
dict for {group members} $spare_groups {
  set x_low inf
  set y_low inf
  set x_high -inf
  set y_high -inf
  foreach inst $members {
    set box [$inst getBBox]
    set x_low [expr {min($x_low, [$box xMin])}]
    set y_low [expr {min($y_low, [$box yMin])}]
    set x_high [expr {max($x_high, [$box xMax])}]
    set y_high [expr {max($y_high, [$box yMax])}]
  }
  dict set group_bands $group [spare_band_at [microns [expr {($x_low + $x_high) / 2}]] [microns [expr {($y_low + $y_high) / 2}]]]
}

# Hold each group to its contents, ties, open outputs, flop pins and placement
# A group in a port band is judged on its other cells here, and on its flop below.
set content_faults {}
set tie_faults {}
set output_faults {}
set flop_faults {}
set hold_faults {}
set reset_paths {}
set clock_root [[$block findBTerm clk] getNet]
set scan_root [[$block findBTerm scan_en] getNet]
dict for {group members} $spare_groups {
  set count [dict create]
  set ties {}
  set inputs 0
  foreach inst $members {
    set master [[$inst getMaster] getName]
    set used [dict exists $used_spares [$inst getName]]
    dict incr count $master
    if {$master eq "sg13g2_tielo"} { lappend ties $inst; continue }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} { lappend hold_faults "[$inst getName] [$inst getPlacementStatus]" }
    if {![[$inst getMaster] isSequential] && ![$inst isDoNotTouch]} { lappend hold_faults "[$inst getName] free" }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT"} {
        if {$pin eq "Q" || $used} continue
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend output_faults [$inst getName]/$pin }
        continue
      }
      if {[[$inst getMaster] isSequential] && $pin ne "D"} {
        if {$used} continue
        switch $pin {
          CLK { if {$clock_root ni [through_buffers $net]} { lappend flop_faults "[$inst getName]/CLK off the clock root" } }
          SCE { if {$scan_root ni [through_buffers $net]} { lappend flop_faults "[$inst getName]/SCE off scan_en" } }
          RESET_B { lappend reset_paths [through_inverters $net] }
          SCD { if {$net eq "NULL"} { lappend flop_faults "[$inst getName]/SCD open" } }
        }
        continue
      }
      incr inputs
      if {$used} continue
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other getIoType] eq "OUTPUT"} { set driver [$other getInst] }
        }
      }
      if {$driver eq "" || $driver ni $members || [[$driver getMaster] getName] ne "sg13g2_tielo"} {
        lappend tie_faults [$inst getName]/$pin
      }
    }
  }
  foreach tie $ties {
    set loads [expr {[llength [[[$tie findITerm L_LO] getNet] getITerms]] - 1}]
    if {$loads > $spare_tie_fanout} { lappend tie_faults "[$tie getName] drives $loads" }
  }
  set judged {}
  if {[dict get $group_bands $group] ne "-"} {
    set judged [list $spare_tie {*}[lmap {master number} $wanted { expr {[[[ord::get_db] findMaster $master] isSequential] ? $master : [continue]} }]]
  }
  foreach {master number} $wanted {
    if {$master in $judged} continue
    if {![dict exists $count $master] || [dict get $count $master] != $number} { lappend content_faults "$group [expr {[dict exists $count $master] ? [dict get $count $master] : 0}] $master" }
  }
  dict for {master number} $count {
    if {$master in $judged} continue
    if {![dict exists $wanted $master]} { lappend content_faults "$group $number $master" }
  }
  if {[llength $ties] != int(ceil($inputs / double($spare_tie_fanout)))} { lappend content_faults "$group [llength $ties] ties for $inputs inputs" }
}
verdict spare_contents [expr {$group_count > 0 && [llength $wanted] && ![llength $content_faults]}] \
  "[llength $content_faults] faults [lrange $content_faults 0 3], [expr {$spare_kind eq "" ? "no" : $spare_kind}] contents $wanted"
verdict spare_ties [expr {$group_count > 0 && ![llength $tie_faults]}] "[llength $tie_faults] inputs or ties off a tie of their group within $spare_tie_fanout loads [lrange $tie_faults 0 3]"
verdict spare_outputs [expr {$group_count > 0 && ![llength $output_faults]}] "[llength $output_faults] logic outputs joined [lrange $output_faults 0 3]"
verdict spare_held [expr {$group_count > 0 && ![llength $hold_faults]}] "[llength $hold_faults] cells movable or free for repair [lrange $hold_faults 0 3]"

# Keep flops out of the groups in port bands, unless the band's reason is written
set band_groups {}
set band_flops {}
dict for {group band} $group_bands {
  if {$band eq "-"} continue
  lappend band_groups $group
  foreach inst [dict get $spare_groups $group] {
    if {[[$inst getMaster] isSequential] && ![spare_band_keeps_flop $band]} { lappend band_flops "[$inst getName] in $band" }
  }
}
if {$bands_known} {
  verdict spare_bands [expr {![llength $band_flops]}] \
    "[expr {[llength $port_bands] / 2}] port bands, [llength $band_groups] groups in them [lsort -dictionary $band_groups], [llength $band_flops] flops without a written reason [lrange $band_flops 0 3]"
}

# Hold the flops to the clock root, scan_en and one reset net of the level
# The reset net is the furthest net that every spare flop's reset pin reaches through
# the same number of inverters, odd or even, and never a tie. Repair can hang the flops
# on separate inverters of one net, which is the same reset.
set reset_roots {}
if {[llength $reset_paths]} {
  set reset_roots [lindex $reset_paths 0]
  foreach path [lrange $reset_paths 1 end] {
    set reset_roots [lmap step $reset_roots { expr {$step in $path ? $step : [continue]} }]
  }
  set reset_roots [lrange $reset_roots end end]
}
set reset_ok [expr {[llength $reset_roots] == 1}]
if {$reset_ok} {
  foreach iterm [[lindex $reset_roots 0 0] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set reset_ok 0 }
  }
}
if {!$reset_ok} { lappend flop_faults "reset pins share no net, or share a tie" }
set reset_name [join [lmap step $reset_roots { expr {[lindex $step 1] ? "[[lindex $step 0] getName] inverted" : [[lindex $step 0] getName]} }] {, }]
verdict spare_flops [expr {$group_count > 0 && ![llength $flop_faults]}] \
  "[llength $flop_faults] faults [lrange $flop_faults 0 3], reset on $reset_name"

# Put one group in each named region and no other spare in any region
set region_faults {}
foreach inst [concat {*}[dict values $spare_groups]] {
  set region [$inst getGroup]
  if {$region ne "NULL" && [$region getName] ni $spare_regions} { lappend region_faults "[$inst getName] in [$region getName]" }
}
foreach name $spare_regions {
  set members {}
  foreach inst [[$block findGroup $name] getInsts] {
    if {[regexp "^(${spare_prefix}\\d+)_" [$inst getName] -> group]} { lappend members $group }
  }
  set members [lsort -unique $members]
  if {[llength $members] != 1} { lappend region_faults "$name holds [llength $members] groups" }
  foreach group $members {
    foreach inst [dict get $spare_groups $group] {
      if {[$inst getGroup] eq "NULL"} { lappend region_faults "[$inst getName] outside $name" }
    }
  }
}
verdict spare_regions [expr {$group_count > 0 && ![llength $region_faults]}] \
  "[llength $region_faults] faults [lrange $region_faults 0 3], one group in each of [llength $spare_regions] regions"

# Measure the reach over the logic rows and the share of the cell area
# The reach is judged to a group's nearest cell. The distance to a centre is shown only.
if {$group_count > 0 && [llength $unknown]} {
  verdict spare_reach 0 "not measured, since the list of used spares does not match the design"
} elseif {$group_count > 0} {
  set spare_dir [file dirname $::env(DATABASE)]/check_spares
  file mkdir $spare_dir
  set measured [report_spares $spare_dir/spares.rpt $spare_dir $used_path]
  verdict spare_reach [expr {[dict get $measured to_cell] <= 120.0}] [format "farthest logic row point %.1f um from a group's cells, limit 120, and %.1f um from a group centre" \
    [dict get $measured to_cell] [dict get $measured to_centre]]
  set share [dict get $measured share]
  verdict spare_area [expr {$share >= 1.0 && $share <= 3.0}] [format "%.0f um2, %.2f%% of the cell area, target 1%% to 3%%" [dict get $measured spare_area] $share]
}

if {$faults} {
  puts "floorplan check: $faults faults"
  exit 1
}
puts "floorplan check: all targets met"
