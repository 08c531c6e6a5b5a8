# Scan flop swap

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan swap: no scan_en net"
}

# Collect the flops first, since the swap replaces instances
set flops {}
foreach inst [$block getInsts] {
  if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
puts "scan swap: [llength $flops] flops"

# Replace each flop by its twin under the same name and wires
# Rebuild the instance, since a master swap needs equal pin lists.
set swapped [dict create]
foreach inst $flops {
  set name [$inst getName]
  set master_name [dict get $scan_twins [[$inst getMaster] getName]]
  set master [$db findMaster $master_name]
  set wires {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend wires [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block $master $name]
  foreach {pin net} $wires {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  dict incr swapped $master_name
}

# Report the result and stop on any flop left plain
dict for {master count} $swapped {
  puts "scan swap: $count x $master"
}
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] ne "NULL" && [$master findMTerm CLK] ne "NULL" && [$master findMTerm SCE] eq "NULL"} {
    puts "scan swap: plain flop [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} {
  error "scan swap: $plain flops have no scan twin"
}
