# Needless buffer at an SRAM read pin

source flow/lib/kit.tcl
set_thread_count $::env(THREADS)
read_kit_liberty {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
read_db $::env(DATABASE)
read_sdc constraints/$::env(LEVEL).func.sdc
source $kit_platform/setRC.tcl

# Find the first read pin, by SRAM and pin name, that drives one register alone
set block [ord::get_db_block]
set choice ""
foreach name [lsort [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? [$inst getName] : ""} }]] {
  if {$name eq ""} continue
  set pins {}
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend pins [list [[$iterm getMTerm] getName] $iterm]
    }
  }
  foreach entry [lsort -dictionary -index 0 $pins] {
    set iterm [lindex $entry 1]
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isSequential]} {
      set choice [list $name/[lindex $entry 0] [lindex $loads 0] $iterm]
      break
    }
  }
  if {$choice ne ""} break
}
if {$choice eq ""} {
  error "no read pin drives a register alone"
}

# Put a small buffer at the pin, where no limit asks for one
lassign $choice pin load iterm
lassign [$iterm getAvgXY] found x y
set register [[$load getInst] getName]
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_pins $register/[[$load getMTerm] getName]] \
  -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
  -buffer_name sram_fault_buffer -net_name sram_fault_net
set buffer [[[$load getNet] getFirstOutput] getInst]
write_db $::env(OUTPUT)
puts "sram fault: [$buffer getName] between $pin and $register, in $::env(OUTPUT)"
