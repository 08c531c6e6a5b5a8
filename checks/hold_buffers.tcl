# Hold buffer area of one level

source flow/lib/kit.tcl

set def $::env(DEF)
foreach file [list $def {*}$::env(BLOCK_LEFS)] {
  if {![file exists $file]} {
    puts "hold buffers: FAIL, missing $file"
    exit 1
  }
}
read_kit_lef {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} $::env(BLOCK_LEFS)
read_def $def

# Sum the cell area and the area of the repair's hold buffers
# The hold repair names each buffer it inserts hold followed by a number, and no
# other step uses that name, so the name alone finds them. Spare cells count in
# neither sum.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match *decap* [$master getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_count
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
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
if {$share >= 10.0} {
  puts "hold buffers: FAIL"
  exit 1
}
puts "hold buffers: PASS"
