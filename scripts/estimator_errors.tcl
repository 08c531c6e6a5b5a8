# Estimator errors against sign-off

source flow/lib/kit.tcl
source flow/lib/checks.tcl

set level $::env(LEVEL)
set config $::env(CONFIG)
set grade_build $::env(GRADE_BUILD)
set signoff_dir $::env(SIGNOFF_DIR)
set out_dir $::env(OUT_DIR)
set sample_count [expr {[info exists ::env(SAMPLE_COUNT)] ? $::env(SAMPLE_COUNT) : 20}]
set reproduce_limit [expr {[info exists ::env(REPRODUCE_LIMIT)] ? $::env(REPRODUCE_LIMIT) : 0.01}]
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : 136}]
set_thread_count $::env(THREADS)
file mkdir $out_dir

proc fail {text} {
  puts "estimator errors: FAIL, $text"
  exit 1
}

proc progress {text} {
  global start_time
  if {![info exists start_time]} { set start_time [clock seconds] }
  puts [format "estimator errors: %s (%d s)" $text [expr {[clock seconds] - $start_time}]]
}
progress "$config from $grade_build/$level against $signoff_dir"

# Name the level's SRAMs, guides and routing layers
# The guides are read on the layers that the route stage gave the router.
switch $level {
  ec_channel {
    set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
    set guide_file $grade_build/ec_channel/route.guide
    set layer_options {-signal Metal2-TopMetal1}
  }
  dahlgren_ec {
    set srams {RM_IHPSG13_1P_256x48_c2_bm_bist}
    set guide_file $grade_build/dahlgren_ec/route.guides
    set layer_options {-signal Metal2-TopMetal2 -clock TopMetal1-TopMetal2}
  }
  default { fail "unknown level $level" }
}
set roles {slow fast}
set modes {func shift}
set signoff_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}

# Name the partition views of the top
# The top's stages time the partitions on the abstract stage's views, and so do the four
# timings here. Sign-off reads the views written after the channel's sign-off, which time
# a second set of scenes on sign-off's extraction alone, to compare with sign-off.
set block_views {}
set signoff_views {}
if {$level eq "dahlgren_ec"} {
  foreach role $roles {
    dict set block_views $role $grade_build/ec_channel/abstract/ec_channel_$role.lib
    dict set signoff_views $role $grade_build/ec_channel/views/ec_channel_func_$role.lib
  }
}

# Check that every input is there
set inputs [list $grade_build/$level/final.odb $grade_build/$level/final.spef $guide_file $signoff_dir/report.json \
  {*}[dict values $block_views] {*}[dict values $signoff_views]]
foreach role $roles {
  lappend inputs $signoff_dir/parasitics/[dict get $signoff_corner $role].spef
  foreach mode $modes {
    lappend inputs $signoff_dir/timing/$mode/[dict get $signoff_corner $role]/sta.tsv
  }
}
foreach file $inputs {
  if {![file exists $file]} { fail "missing $file" }
}

# Return the library name of a Liberty file
proc library_name {file} {
  set source [open $file]
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      close $source
      return $name
    }
  }
  close $source
  fail "no library name in $file"
}

# Read the views of both corners
# Scene set flow is timed on all four parasitics, set signoff on sign-off's extraction alone.
set scene_libraries {}
foreach role $roles {
  lassign [dict get $kit_corners $role] cells sram_cells
  read_liberty [kit_view lib sg13g2_stdcell_$cells.lib]
  set libraries [list sg13g2_stdcell_$cells]
  foreach sram $srams {
    read_liberty [kit_view lib ${sram}_$sram_cells.lib]
    lappend libraries ${sram}_$sram_cells
  }
  dict set scene_libraries flow $role $libraries
  dict set scene_libraries signoff $role $libraries
  if {$level eq "dahlgren_ec"} {
    foreach {set views} [list flow $block_views signoff $signoff_views] {
      read_liberty [dict get $views $role]
      dict set scene_libraries $set $role [concat $libraries [library_name [dict get $views $role]]]
    }
  }
}
set scene_sets [expr {$level eq "dahlgren_ec" ? {flow signoff} : {flow}}]

read_db $grade_build/$level/final.odb
progress "loaded [llength [[ord::get_db_block] getInsts]] instances"

# Name the scene of a set, mode and corner
proc scene {set mode role} {
  expr {$set eq "flow" ? "${mode}_$role" : "${mode}_${role}_$set"}
}

# Read sign-off's extraction into every scene of a mode
proc read_signoff_parasitics {mode} {
  global roles scene_sets signoff_dir signoff_corner
  foreach set $scene_sets {
    foreach role $roles {
      read_spef -corner [scene $set $mode $role] $signoff_dir/parasitics/[dict get $signoff_corner $role].spef
    }
  }
}

# Constrain both of sign-off's modes, each at the slow and the fast corner
# Each mode's scenes hold sign-off's extraction before its constraints are read, so that
# the port budgets take their reference register on sign-off's wires, as sign-off does.
# All four timings then share these constraints, and only the parasitics differ.
set ::clock_tree_built 1
foreach mode $modes {
  set_mode $mode
  foreach set $scene_sets {
    foreach role $roles {
      define_scene [scene $set $mode $role] -mode $mode -liberty [dict get $scene_libraries $set $role]
    }
  }
  read_signoff_parasitics $mode
  read_constraints constraints/$level.$mode.sdc
  set_propagated_clock [all_clocks]
}
set_mode func
source $kit_platform/setRC.tcl
progress "constrained modes $modes at corners $roles"

# Return the worst path to every endpoint of a scene: pin {slack role startpoint}
proc endpoint_slacks {scene side} {
  set slacks [dict create]
  foreach end [sta::find_timing_paths -scenes $scene -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [$end pin]]
    set slack [expr {[$end slack] * 1e9}]
    if {abs($slack) > 1e6} continue
    if {![dict exists $slacks $pin] || $slack < [lindex [dict get $slacks $pin] 0]} {
      dict set slacks $pin [list $slack [$end check_role] [get_full_name [get_property $end startpoint]]]
    }
  }
  return $slacks
}

# Time every mode and corner on both sides with the parasitics in place
set checks {}
foreach mode $modes {
  foreach role $roles {
    foreach side {max min} {
      lappend checks $mode $role $side
    }
  }
}
proc time_checks {source {set flow}} {
  global checks timing
  set worst {}
  foreach {mode role side} $checks {
    set slacks [endpoint_slacks [scene $set $mode $role] $side]
    dict set timing $source $mode,$role,$side $slacks
    set lowest [tcl::mathfunc::min {*}[lmap value [dict values $slacks] { lindex $value 0 }]]
    lappend worst [format "%s %s %s %.3f" $mode $role [dict get {max setup min hold} $side] $lowest]
  }
  progress "timed $source: [join $worst {, }]"
}

# Count the drivers that the timer finds without parasitics
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "cannot read the parasitic annotation report"
  }
  return $count
}

# Time on sign-off's extraction, also with sign-off's own views
time_checks signoff
if {"signoff" in $scene_sets} {
  time_checks signoff_views signoff
} else {
  dict set timing signoff_views [dict get $timing signoff]
}
set unannotated [dict create signoff [unannotated_drivers]]

# Time on placement parasitics, as the place and clock stages do
# Estimate before any extraction rules are named in this session, since the estimator
# takes its layer values from such rules once they are known.
estimate_parasitics -placement -spef_file $out_dir/$config.placement.spef
time_checks placement
dict set unannotated placement [unannotated_drivers]

# Read the names of the nets that the route stage's guides cover
set guided [dict create]
set source [open $guide_file]
set expect_name 1
while {[gets $source line] >= 0} {
  if {$line eq "("} {
    set expect_name 0
  } elseif {$line eq ")"} {
    set expect_name 1
  } elseif {$expect_name && $line ne ""} {
    dict set guided $line 1
  }
}
close $source

# List the routed nets without a guide
# The stages after the guides were written made or rewired these nets.
set unguided {}
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr routed
  if {![dict exists $guided [$net getName]]} {
    lappend unguided [$net getName]
  }
}
progress "guides of [dict size $guided] nets in $guide_file, [llength $unguided] of $routed nets with two or more pins have none"

# Time on global-route parasitics from the saved guides, as the route stage does
# The unguided nets take their placement estimate, since the global-route estimate
# leaves them at their pin loads alone.
set_routing_layers {*}$layer_options
with_output_to_variable guide_messages { read_guides $guide_file }
puts -nonewline $guide_messages
with_output_to_variable estimate_messages { estimate_parasitics -global_routing }
puts -nonewline $estimate_messages
set stale 0
regexp {The pins of (\d+) net\(s\) have left their global routes} "$guide_messages $estimate_messages" -> stale

# Copy the nets of a SPEF file into a part with the whole name map, and return their names
# Names are compared without the escapes that SPEF adds.
proc spef_part {whole part nets} {
  set wanted [dict create]
  foreach net $nets { dict set wanted [string map {\\ {}} $net] 1 }
  set source [open $whole]
  set text [read $source]
  close $source
  set first [string first "\n*D_NET" $text]
  if {$first < 0} { fail "no nets in $whole" }
  set names [dict create]
  foreach {-> index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} [string range $text 0 $first]] {
    dict set names *$index [string map {\\ {}} $name]
  }
  set output [open $part w]
  puts -nonewline $output [string range $text 0 $first]
  set copied {}
  foreach section [split [string map [list "\n*D_NET" \x01] [string range $text $first end]] \x01] {
    if {![regexp {^\s+(\S+)} $section -> key]} continue
    set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
    if {[dict exists $wanted $name]} {
      puts $output "\n*D_NET[string trimright $section]\n"
      lappend copied $name
    }
  }
  close $output
  return $copied
}

# Read the placement estimates of the unguided nets into each scene
set estimated {}
foreach mode $modes {
  foreach role $roles {
    set whole $out_dir/$config.placement_${mode}_$role.spef
    if {![file exists $whole]} { fail "the estimator wrote no $whole" }
    set part $out_dir/$config.unguided_${mode}_$role.spef
    lappend estimated [lsort [spef_part $whole $part $unguided]]
    read_spef -corner [scene flow $mode $role] $part
  }
}
if {[llength [lsort -unique $estimated]] != 1} { fail "the scenes' placement estimates cover different unguided nets" }
set estimated [lindex $estimated 0]

# Check that the unguided nets without a placement estimate are held constant
# The estimator leaves out nets that case analysis holds, such as the test_mode tree.
set constant 0
foreach name $unguided {
  if {[string map {\\ {}} $name] in $estimated} continue
  set net [get_nets -quiet [string map {[ \\[ ] \\] * \\* ? \\?} $name]]
  if {[llength $net] != 1} { fail "cannot find the unguided net $name" }
  set values [lsort -unique [lmap pin [get_pins -quiet -of_objects $net] { sta::pin_sim_logic_value $pin }]]
  if {[llength $values] != 1 || $values ni {0 1}} { fail "the unguided net $name has no placement estimate and is not constant" }
  incr constant
}
progress "$stale guided nets have pins off their routes, [llength $estimated] unguided nets take\
  placement estimates and $constant are held constant"
time_checks global_route
dict set unannotated global_route [unannotated_drivers]

# Time on the flow's extraction at each corner's RC, as the ECO stage does
foreach role $roles {
  write_corner_spef $grade_build/$level/final.spef $out_dir/$config.extraction_$role.spef $role
}
foreach mode $modes {
  foreach role $roles {
    read_spef -corner [scene flow $mode $role] $out_dir/$config.extraction_$role.spef
  }
}
time_checks extraction
dict set unannotated extraction [unannotated_drivers]

# Time on sign-off's extraction again, which must give the first timing back
# A difference means that an earlier estimate stayed on some net.
foreach mode $modes {
  read_signoff_parasitics $mode
}
time_checks signoff_again
set drift 0.0
foreach {mode role side} $checks {
  set again [dict get $timing signoff_again $mode,$role,$side]
  dict for {pin value} [dict get $timing signoff $mode,$role,$side] {
    if {![dict exists $again $pin]} { fail "$pin has no path in the second timing on sign-off's extraction" }
    set drift [expr {max($drift, abs([lindex $value 0] - [lindex [dict get $again $pin] 0]))}]
  }
}
if {$drift > 0.0005} {
  fail [format "the second timing on sign-off's extraction differs from the first by up to %.4f ns" $drift]
}
progress [format "second timing on sign-off's extraction within %.4f ns of the first" $drift]

# Read sign-off's own slack of every endpoint: side,pin slack
proc reported_slacks {file} {
  set slacks [dict create]
  set source [open $file]
  while {[gets $source line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack"} continue
    lassign $fields - side - - slack pin
    set key $side,$pin
    if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
      dict set slacks $key $slack
    }
  }
  close $source
  return $slacks
}
foreach {mode role side} $checks {
  dict set signoff_slacks $mode,$role,$side [reported_slacks $signoff_dir/timing/$mode/[dict get $signoff_corner $role]/sta.tsv]
}

# Group the endpoints by the rules of the margin table
source flow/lib/groups.tcl

# Write the worst endpoints of every group by sign-off slack, with each estimator's error
# Column signoff_views holds the slack on sign-off's extraction with sign-off's own views
# of the partitions, and signoff_report the slack in sign-off's own report.
set sample_file $out_dir/$config.sample.tsv
set output [open $sample_file w]
puts $output "# Estimator slack against sign-off slack of the worst $sample_count endpoints of each group, written by scripts/estimator_errors.tcl"
puts $output [join {config level grade mode corner check group endpoint startpoint role signoff placement global_route extraction
  error_placement error_global_route error_extraction signoff_views signoff_report} \t]
set group_counts {}
set sampled [dict create]
foreach {mode role side} $checks {
  set kind [dict get {max setup min hold} $side]
  set reported [dict get $signoff_slacks $mode,$role,$side]
  set with_views [dict get $timing signoff_views $mode,$role,$side]
  set members [dict create]
  foreach name [dict keys $group_rules($level)] { dict set members $name {} }
  dict for {pin value} [dict get $timing signoff $mode,$role,$side] {
    lassign $value slack check_role startpoint
    dict lappend members [endpoint_group $level $pin $startpoint $check_role] [list $slack $pin $startpoint $check_role]
  }
  set counts {}
  dict for {group entries} $members {
    lappend counts $group [llength $entries]
    foreach entry [lrange [lsort -real -index 0 $entries] 0 $sample_count-1] {
      lassign $entry slack pin startpoint check_role
      set estimates {}
      foreach source {placement global_route extraction} {
        set slacks [dict get $timing $source $mode,$role,$side]
        if {![dict exists $slacks $pin]} { fail "$pin has no $kind path on the $source estimate" }
        lappend estimates [lindex [dict get $slacks $pin] 0]
      }
      if {![dict exists $with_views $pin] || ![dict exists $reported $side,$pin]} {
        fail "$pin has no $kind path with sign-off's views or in sign-off's report"
      }
      set row [list $config $level $grade $mode $role $kind $group $pin $startpoint $check_role [format %.4f $slack]]
      foreach estimate $estimates { lappend row [format %.4f $estimate] }
      foreach estimate $estimates { lappend row [format %.4f [expr {$estimate - $slack}]] }
      lappend row [format %.4f [lindex [dict get $with_views $pin] 0]] [format %.4f [dict get $reported $side,$pin]]
      puts $output [join $row \t]
      dict lappend sampled $mode,$role,$side $pin
    }
  }
  dict set group_counts $mode,$role,$kind $counts
  progress "$mode $role $kind endpoints by group: [join [lmap {group count} $counts { string cat "$group $count" }] {, }]"
}
close $output

# Compare the timing on sign-off's extraction and views with sign-off's own
# Paths from input ports and to output ports are judged apart. Their budgets count from
# a reference register, which sign-off picks at each corner and this session at both
# corners of a mode, and this timer takes the reference register's clock arrival at the
# capturing edge's early or late side with reconvergence credit, where sign-off's timer
# takes the launching side's. These paths differ by a share of the clock latency that is
# the same in all four timings. Every other endpoint of the sample must match, and so
# must the worst slack over them.
set reproduction {}
set reproduce_faults 0
foreach {mode role side} $checks {
  set kind [dict get {max setup min hold} $side]
  set reported [dict get $signoff_slacks $mode,$role,$side]
  set here [dict get $timing signoff_views $mode,$role,$side]
  set inner {}
  set ports {}
  set unmatched 0
  dict for {pin value} $here {
    if {![dict exists $reported $side,$pin]} {
      incr unmatched
      continue
    }
    set pair [list [lindex $value 0] [dict get $reported $side,$pin]]
    if {[string first / $pin] < 0 || [string first / [lindex $value 2]] < 0} {
      lappend ports $pair
    } else {
      dict set inner $pin $pair
    }
  }
  incr unmatched [expr {[llength [lsearch -all -glob [dict keys $reported] $side,*]] - ([dict size $here] - $unmatched)}]
  set sample_largest 0.0
  foreach pin [dict get $sampled $mode,$role,$side] {
    if {![dict exists $inner $pin]} continue
    lassign [dict get $inner $pin] ours theirs
    set sample_largest [expr {max($sample_largest, abs($ours - $theirs))}]
  }
  set inner_largest [tcl::mathfunc::max 0 {*}[lmap pair [dict values $inner] { expr {abs([lindex $pair 0] - [lindex $pair 1])} }]]
  set inner_here [tcl::mathfunc::min {*}[lmap pair [dict values $inner] { lindex $pair 0 }]]
  set inner_reported [tcl::mathfunc::min {*}[lmap pair [dict values $inner] { lindex $pair 1 }]]
  set offsets [lmap pair $ports { expr {[lindex $pair 0] - [lindex $pair 1]} }]
  if {![llength $offsets]} { set offsets 0 }
  set worst_here [tcl::mathfunc::min {*}[lmap value [dict values $here] { lindex $value 0 }]]
  set worst_reported [tcl::mathfunc::min {*}[lmap key [lsearch -all -inline -glob [dict keys $reported] $side,*] { dict get $reported $key }]]
  set verdict ok
  if {abs($inner_here - $inner_reported) > $reproduce_limit || $sample_largest > $reproduce_limit || $unmatched} {
    set verdict FAIL
    incr reproduce_faults
  }
  dict set reproduction $mode,$role,$kind [dict create worst_here_ns $worst_here worst_report_ns $worst_reported \
    inner_endpoints [dict size $inner] inner_here_ns $inner_here inner_report_ns $inner_reported \
    inner_largest_difference_ns $inner_largest sample_largest_difference_ns $sample_largest \
    port_paths [llength $ports] port_offset_low_ns [tcl::mathfunc::min {*}$offsets] \
    port_offset_high_ns [tcl::mathfunc::max {*}$offsets] unmatched_endpoints $unmatched verdict "\"$verdict\""]
  puts [format "estimator errors: reproduction %s %s %s, worst %.4f ns here and %.4f ns in sign-off's report;\
    without port paths %.4f against %.4f ns (%+.4f), sample within %.4f ns, all %d within %.4f ns;\
    %d port paths %+.4f to %+.4f ns; %d endpoints timed by one side only; %s" \
    $mode $role $kind $worst_here $worst_reported $inner_here $inner_reported [expr {$inner_here - $inner_reported}] \
    $sample_largest [dict size $inner] $inner_largest [llength $ports] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] $unmatched $verdict]
}

# Write the run's figures for the margin table
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
proc json_object {pairs} {
  return "{[join [lmap {key value} $pairs { string cat [json_string $key] ": " $value }] {, }]}"
}
proc json_list {items} {
  return "\[[join $items {, }]\]"
}
set reproduction_items {}
dict for {key figures} $reproduction {
  lassign [split $key ,] mode role kind
  set pairs [list mode [json_string $mode] corner [json_string $role] check [json_string $kind]]
  dict for {name value} $figures {
    lappend pairs $name [expr {[string match *_ns $name] ? [format %.4f $value] : $value}]
  }
  lappend reproduction_items [json_object $pairs]
}
set count_items {}
dict for {key counts} $group_counts {
  lassign [split $key ,] mode role kind
  lappend count_items [json_object [list mode [json_string $mode] corner [json_string $role] check [json_string $kind] \
    groups [json_object $counts]]]
}
set rule_items [lmap {name rule} $group_rules($level) { json_object [list name [json_string $name] rule [json_string $rule]] }]
set summary [json_object [list \
  generator [json_string scripts/estimator_errors.tcl] config [json_string $config] level [json_string $level] \
  grade $grade build [json_string $grade_build] signoff [json_string $signoff_dir] sample_count $sample_count \
  guided_nets [dict size $guided] routed_nets $routed unguided_nets [llength $unguided] \
  unguided_estimated [llength $estimated] unguided_constant $constant stale_guided_nets $stale \
  drift_ns [format %.5f $drift] unannotated_drivers [json_object $unannotated] groups [json_list $rule_items] \
  reproduction [json_list $reproduction_items] endpoints [json_list $count_items]]]
set output [open $out_dir/$config.summary.json w]
puts $output $summary
close $output

# Drop the intermediate parasitics
foreach file [glob -nocomplain $out_dir/$config.placement*.spef $out_dir/$config.unguided_*.spef $out_dir/$config.extraction_*.spef] {
  file delete $file
}

# Confirm the flow's final margins: every endpoint that the flow's extraction puts
# inside its group's ECO margin must meet timing on sign-off's extraction
source flow/lib/margins.tcl
set inside_file $out_dir/$config.inside.tsv
set output [open $inside_file w]
puts $output "# Endpoints inside their ECO margin on the flow's extraction, with sign-off's slack, written by scripts/estimator_errors.tcl"
puts $output [join {config mode corner check group endpoint margin extraction signoff} \t]
set inside 0
set inside_misses 0
set inside_worst inf
set near 0
set near_worst inf
set nearest {}
foreach mode $modes {
  foreach {role side kind} {slow max setup fast min hold} {
    if {![dict exists $timing extraction $mode,$role,$side]} continue
    set ours [dict get $timing extraction $mode,$role,$side]
    set theirs [dict get $timing signoff $mode,$role,$side]
    dict for {pin value} $ours {
      lassign $value slack check_role start
      set margin [dict get $repair_margins $level eco $kind [endpoint_group $level $pin $start $check_role]]
      if {![dict exists $theirs $pin]} continue
      set signoff_slack [lindex [dict get $theirs $pin] 0]
      if {![llength $nearest] || $slack - $margin < [lindex $nearest 0]} {
        set nearest [list [expr {$slack - $margin}] $pin $mode $role $kind $slack $margin $signoff_slack]
      }
      if {$slack < $margin + 0.05} {
        incr near
        set near_worst [expr {min($near_worst, $signoff_slack)}]
      }
      if {$slack >= $margin} continue
      incr inside
      set inside_worst [expr {min($inside_worst, $signoff_slack)}]
      if {$signoff_slack < 0} { incr inside_misses }
      puts $output [join [list $config $mode $role $kind [endpoint_group $level $pin $start $check_role] $pin \
        $margin [format %.4f $slack] [format %.4f $signoff_slack]] \t]
    }
  }
}
close $output
puts [format "estimator errors: confirmation, %d endpoints inside their ECO margins on the flow's extraction, worst sign-off slack %s, %d under zero (%s)" \
  $inside [expr {$inside ? [format "%.4f ns" $inside_worst] : "none"}] $inside_misses $inside_file]
if {[llength $nearest]} {
  lassign $nearest over pin mode role kind slack margin signoff_slack
  puts [format "estimator errors: nearest to its ECO margin %s (%s %s %s), %.4f ns on the flow's extraction against %.3f, %.4f ns at sign-off; %d endpoints within 0.05 ns above their margins, worst sign-off slack %s" \
    $pin $mode $role $kind $slack $margin $signoff_slack $near [expr {$near ? [format "%.4f ns" $near_worst] : "none"}]]
}
if {$inside_misses} {
  fail "$inside_misses endpoints inside their ECO margins in the flow go under zero at sign-off"
}

if {$reproduce_faults} {
  fail "the timing on sign-off's extraction differs from sign-off's own in $reproduce_faults checks by over $reproduce_limit ns (sample in $sample_file)"
}
progress "sample in $sample_file"
puts "estimator errors: PASS, $config"
