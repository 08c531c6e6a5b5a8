# Budget end of an equivalence proof

# Tell from the checker's report in a proof folder whether the proof stopped at one of
# its budgets. Exit 0 if it did, 1 if it did not, 2 if the report cannot be read.
package require json
lassign $argv folder
set report $folder/inputs/report.json
if {[catch {
  set stream [open $report]
  set fields [json::json2dict [read $stream]]
  close $stream
} message]} {
  puts "proof budget: cannot read $report ($message)"
  exit 2
}
if {![dict exists $fields budget]} {
  puts "proof budget: $report names no budget field"
  exit 2
}
set budget [dict get $fields budget]
if {$budget in {"" null}} {
  exit 1
}
puts "proof budget: the proof in $folder stopped at its $budget budget"
exit 0
