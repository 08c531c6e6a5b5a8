# Netlist copy without some output ports

# Turn each named output of the top module into a plain wire, so that a proof
# against a reference without those outputs sees the same ports.
lassign $argv source target
set ports [lrange $argv 2 end]
set stream [open $source]
set text [read $stream]
close $stream

foreach port $ports {
  set header_count [regsub -line "^(\\s*)$port,\\s*$" $text "" text]
  incr header_count [regsub -line ",\\s*$port\\);\\s*$" $text ");" text]
  set declaration_count [regsub -line "^(\\s*)output(\\s*\\\[\[0-9:\]+\\\])?\\s+$port;" $text "\\1wire\\2 $port;" text]
  if {$header_count != 1 || $declaration_count != 1} {
    puts "remove ports: FAIL, $port is not a single output of $source"
    exit 1
  }
  puts "remove ports: $port is a wire in $target"
}

set stream [open $target w]
puts -nonewline $stream $text
close $stream
