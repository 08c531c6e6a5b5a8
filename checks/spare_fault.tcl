# Placed database with one wrong spare group

# Give the first spare group the contents that the level did not choose, built as
# insertion builds a group: every input on a tie of the group, at most the tie fanout
# on a tie, the cells held in place and kept from repair. The floorplan check must
# refuse the copy on the group's contents alone.
source scripts/spare_cells.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]

# Choose the contents that the level did not take
set chosen [spare_recorded spare_group_contents]
if {$chosen ni [dict keys $spare_contents]} {
  puts "spare fault: FAIL, $::env(DATABASE) records no known group contents"
  exit 1
}
set wrong [lindex [lsearch -all -inline -not -exact [dict keys $spare_contents] $chosen] 0]
set stem ${spare_prefix}0
set members {}
foreach inst [$block getInsts] {
  if {[string match ${stem}_* [$inst getName]]} { lappend members $inst }
}
if {![llength $members]} {
  puts "spare fault: FAIL, no group $stem in $::env(DATABASE)"
  exit 1
}
set anchor [lindex $members 0]
set old_ties [lmap inst $members { expr {[[$inst getMaster] getName] eq $spare_tie ? $inst : [continue]} }]
puts "spare fault: $stem of $::env(LEVEL) takes the $wrong contents, where the level chose $chosen"

# Free the group for the edit, keeping note of which cells were held
set held [dict create]
foreach inst $members {
  dict set held [$inst getName] [$inst isDoNotTouch]
  $inst setDoNotTouch 0
}
foreach inst $old_ties {
  [[$inst findITerm L_LO] getNet] setDoNotTouch 0
}

# Remove the cells that the wrong contents lacks and add those it has in excess
set logic {}
foreach {name master count} [dict get $spare_contents $wrong] {
  set names [lsearch -all -inline -regexp [dict keys $held] "^${stem}_$name\\d*$"]
  set found [lmap other [lsort -dictionary $names] { $block findInst $other }]
  foreach inst [lrange $found $count end] {
    puts "spare fault: removed [$inst getName]"
    odb::dbInst_destroy $inst
  }
  set found [lrange $found 0 [expr {$count - 1}]]
  for {set n 0} {[llength $found] < $count} {incr n} {
    if {[$block findInst ${stem}_$name$n] ne "NULL"} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] ${stem}_$name$n]
    $inst setOrient [$anchor getOrient]
    $inst setLocation {*}[$anchor getLocation]
    $inst setPlacementStatus FIRM
    if {[$anchor getGroup] ne "NULL"} { [$anchor getGroup] addInst $inst }
    dict set held [$inst getName] 1
    lappend found $inst
    puts "spare fault: added [$inst getName]"
  }
  lappend logic {*}$found
}

# Tie the inputs again, as many ties as the wrong contents needs
foreach inst $old_ties {
  set net [[$inst findITerm L_LO] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
set inputs {}
foreach inst $logic {
  set tied [spare_tied_pins [$inst getMaster]]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in $tied} { lappend inputs $iterm }
  }
}
foreach tie [spare_tie_low $stem $inputs] {
  $tie setOrient [$anchor getOrient]
  $tie setLocation {*}[$anchor getLocation]
  $tie setPlacementStatus FIRM
  if {[$anchor getGroup] ne "NULL"} { [$anchor getGroup] addInst $tie }
  dict set held [$tie getName] 1
}

# Hold the group again as insertion left it
set masters [dict create]
foreach inst [$block getInsts] {
  if {![string match ${stem}_* [$inst getName]]} continue
  dict incr masters [[$inst getMaster] getName]
  $inst setDoNotTouch [dict get $held [$inst getName]]
}
foreach net [$block getNets] {
  if {[string match ${stem}_low* [$net getName]]} { $net setDoNotTouch 1 }
}
puts "spare fault: $stem now holds $masters"
write_db $::env(FAULT_DATABASE)
puts "spare fault: wrote $::env(FAULT_DATABASE)"
