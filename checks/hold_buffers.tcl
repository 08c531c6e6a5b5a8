# Hold buffer area of one level

source flow/lib/kit.tcl
source scripts/used_spares.tcl

set def $::env(DEF)
foreach file [list $def {*}$::env(BLOCK_LEFS)] {
  if {![file exists $file]} {
    puts "hold buffers: FAIL, missing $file"
    exit 1
  }
}
read_kit_lef {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} $::env(BLOCK_LEFS)
read_def $def

# Read the spares that a change has put to work
if {[catch {read_used_spares [used_spares_path]} used]} {
  puts "hold buffers: FAIL, $used"
  exit 1
}
foreach name [dict keys $used] {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    puts "hold buffers: FAIL, used spare $name is not in $def"
    exit 1
  }
  if {[[$inst getMaster] getName] ne [lindex [dict get $used $name] 0]} {
    puts "hold buffers: FAIL, used spare $name is a [[$inst getMaster] getName], listed as [lindex [dict get $used $name] 0]"
    exit 1
  }
}

# Sum the cell area and the area of the repair's hold buffers
# The hold repair names each buffer it inserts hold followed by a number, and no
# other step uses that name, so the name alone finds them. Spare cells count in
# neither sum, unless a change has put them to work.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_count 0
set used_count 0
set used_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[dict exists $used [$inst getName]]} {
    incr used_count
    set used_area [expr {$used_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    incr spare_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area <= 0} {
  puts "hold buffers: FAIL, no cells in $def"
  exit 1
}

# Count the hold buffers by the group of the pins that they delay
# The walk goes on through buffers and delay cells, hold buffers among them, to the
# first other pins, so a chain counts wholly at its end. A register's group is its
# name without bit indexes and flop suffix, a block pin's the instance and the pin
# without its index.
proc pin_group {iterm} {
  set inst [$iterm getInst]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {} pin
    return $name/$pin
  }
  regsub {\$_[A-Z_]+$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}
proc load_groups {net depth} {
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$depth < 20 && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend groups {*}[load_groups $output [expr {$depth + 1}]]
        continue
      }
    }
    lappend groups [pin_group $iterm]
  }
  if {[llength [$net getBTerms]]} { lappend groups port }
  return $groups
}
set by_group [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  if {$output eq "NULL"} continue
  set groups [lsort -unique [load_groups $output 0]]
  dict incr by_group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "several groups"}]
}
foreach {group count} [lsort -stride 2 -index 1 -integer -decreasing $by_group] {
  puts [format "hold buffers %s: %4d before %s" [[ord::get_db_block] getName] $count $group]
}

# Judge the share against 10%
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers %s: %d buffers, %.0f of %.0f um2, %.2f%% of the cell area without %d spare cells, against a limit of 10%%" \
  [[ord::get_db_block] getName] $hold_count $hold_area $cell_area $share $spare_count]
if {[used_spares_path] ne ""} {
  puts [format "hold buffers %s: %d used spare cells of %.0f um2 counted as logic" [[ord::get_db_block] getName] $used_count $used_area]
}
if {$share >= 10.0} {
  puts "hold buffers: FAIL"
  exit 1
}
puts "hold buffers: PASS"
