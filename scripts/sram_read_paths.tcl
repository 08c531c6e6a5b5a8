# SRAM read paths of one level

source flow/lib/kit.tcl

set level $::env(LEVEL)
set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set_thread_count $::env(THREADS)

# Load a placed database on estimated wires, or a final netlist on extracted ones
foreach file [concat [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : [list $::env(NETLIST) $::env(SPEF)]}] $::env(BLOCK_LIBS)] {
  if {![file exists $file]} {
    puts "sram read paths: FAIL, missing $file"
    exit 1
  }
}
read_kit_liberty $srams $::env(BLOCK_LIBS)
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  read_sdc constraints/$level.func.sdc
  source $kit_platform/setRC.tcl
  estimate_parasitics -placement
  set source "placed, estimated wires"
} else {
  read_verilog $::env(NETLIST)
  link_design $level
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set_propagated_clock [all_clocks]
  set source "final, extracted wires"
}

# Report each SRAM's worst read path and the cells between its pin and the capture register
set found 0
foreach cell [lsort [lmap object [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] { get_full_name $object }]] {
  incr found
  set paths [find_timing_paths -from [get_cells $cell] -path_delay max -group_path_count 1]
  if {![llength $paths]} {
    puts "sram read paths: FAIL, no read path from $cell"
    exit 1
  }
  set path [lindex $paths 0]
  set between {}
  foreach point [lrange [get_property $path points] 1 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output"} {
      lappend between [get_property [get_cells -of_objects $pin] ref_name]
    }
  }
  set buffered 0
  set read_pins 0
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    incr read_pins
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $load] ref_name]]} {
        incr buffered
        break
      }
    }
  }
  puts [format "sram read path %s %s: slack %.3f ns to %s, cells between: %s; %d of %d read pins drive a cell other than a flop" \
    $level $cell [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [expr {[llength $between] ? [join $between {, }] : "none"}] $buffered $read_pins]
}
if {!$found} {
  puts "sram read paths: FAIL, no SRAM in $level"
  exit 1
}
puts "sram read paths: $found SRAMs of $level, $source"
