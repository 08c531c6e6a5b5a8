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
