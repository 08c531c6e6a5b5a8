# Scan chain list

source flow/lib/kit.tcl

set level $::env(LEVEL)
read_kit_lef $::env(SRAMS) [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : {}}]
read_def $::env(DEF)
set block [ord::get_db_block]

# Read the chains of the hardened blocks: flops, inversion and latches by master and pin index
set block_chains [dict create]
if {[info exists ::env(BLOCK_CHAINS)]} {
  foreach {master file} $::env(BLOCK_CHAINS) {
    set source [open $file]
    foreach line [lrange [split [string trim [read $source]] \n] 1 end] {
      lassign $line chain in out flops inverted latches
      dict set block_chains $master $chain [list $flops [expr {$inverted eq "yes"}] [expr {$latches eq "none" ? {} : [split $latches ,]}]]
    }
    close $source
  }
}

# Return the next element of a chain from a net, and whether the way there inverts
# The search passes buffers, inverters, delay cells and the scan gates, so it finds the
# chain through hold and port buffers, and it ignores the functional loads of a flop.
proc next_element {net} {
  set found {}
  set nets [list [list $net 0]]
  set seen {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {[$net getName] in $seen} continue
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list $inverted port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend found [list $inverted flop $inst]
      } elseif {$pin eq "D" && [[$inst getMaster] findMTerm GATE_N] ne "NULL"} {
        lappend found [list $inverted latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list $inverted block $inst $index]
      } elseif {([string match scan_*gate_* [$inst getName]] && $pin eq "A")
                || [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]
                || [string match sg13g2_inv_* $master]} {
        set through [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $through]
          }
        }
      }
    }
  }
  return $found
}

# Return the net on an instance's output pin
proc output_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin drives no net"
  }
  return $net
}

# Follow each chain from its scan_in port to its scan_out port
set rows {}
set faults 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set in "scan_in\[$chain\]"
  set net [[$block findBTerm $in] getNet]
  set own_flops 0
  set flops 0
  set inverted 0
  set latches {}
  set partitions {}
  set visited {}
  set out ""
  while {$out eq ""} {
    set found [next_element $net]
    if {[llength $found] != 1} {
      puts "handoff scan: FAIL, chain $chain finds [llength $found] elements after net [$net getName]"
      incr faults
      break
    }
    lassign [lindex $found 0] through kind object index
    if {[dict exists $visited $object]} {
      puts "handoff scan: FAIL, chain $chain comes back to [$object getName]"
      incr faults
      break
    }
    dict set visited $object 1
    set inverted [expr {$inverted ^ $through}]
    switch $kind {
      flop {
        incr own_flops
        incr flops
        set net [output_net $object Q]
      }
      latch {
        lappend latches [$object getName]
        set net [output_net $object Q]
      }
      block {
        set name [$object getName]
        set master [[$object getMaster] getName]
        if {![dict exists $block_chains $master $index]} {
          puts "handoff scan: FAIL, no chain list for $master"
          incr faults
          break
        }
        lassign [dict get $block_chains $master $index] block_flops block_inverted block_latches
        incr flops $block_flops
        set inverted [expr {$inverted ^ $block_inverted}]
        lappend latches {*}[lmap latch $block_latches { string cat $name / $latch }]
        lappend partitions "$name/scan_in\[$index\]"
        set net [output_net $object "scan_out\[$index\]"]
      }
      port {
        set out $object
      }
    }
  }
  if {$out eq ""} continue
  set polarity [expr {$inverted ? "yes" : "no"}]
  lappend rows [list $chain $in $out $flops $own_flops $polarity [join $partitions ,] [join $latches ,]]
  puts "handoff scan: chain $chain from $in to $out, $flops flops, inverted $polarity, lockup latches: [expr {[llength $latches] ? [join $latches {, }] : {none}}]"
}

if {$faults || ![llength $rows]} {
  puts "handoff scan: FAIL, $faults faults in [llength $rows] chains"
  exit 1
}

# Write the list, with the partitions' share where there are any
set file [open $::env(OUTPUT) w]
if {[dict size $block_chains]} {
  puts $file [format "%-5s  %-12s  %-12s  %6s  %-8s  %9s  %-22s  %s" chain scan_in scan_out flops inverted top_flops partition lockup_latches]
  foreach row $rows {
    lassign $row chain in out flops own polarity partition latches
    puts $file [format "%-5s  %-12s  %-12s  %6d  %-8s  %9d  %-22s  %s" $chain $in $out $flops $polarity $own \
      [expr {$partition eq "" ? "none" : $partition}] [expr {$latches eq "" ? "none" : $latches}]]
  }
} else {
  puts $file [format "%-5s  %-12s  %-12s  %6s  %-8s  %s" chain scan_in scan_out flops inverted lockup_latches]
  foreach row $rows {
    lassign $row chain in out flops own polarity partition latches
    puts $file [format "%-5s  %-12s  %-12s  %6d  %-8s  %s" $chain $in $out $flops $polarity [expr {$latches eq "" ? "none" : $latches}]]
  }
}
close $file
puts "handoff scan: [llength $rows] chains of $level in $::env(OUTPUT)"
