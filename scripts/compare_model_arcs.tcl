# -----------------------------------------------------------------------------
# compare_model_arcs.tcl  Model port arcs against the routed netlist
# -----------------------------------------------------------------------------

lassign $argv corner netlist_file model_file

# Largest difference allowed, in ns
set tolerance 0.010

proc figures {file} {
  set input [open $file]
  set found {}
  foreach line [split [string trim [read $input]] \n] {
    lassign $line port figure value
    dict set found "$port $figure" $value
  }
  close $input
  return $found
}

set netlist [figures $netlist_file]
set model   [figures $model_file]

puts "model arcs at $corner, ns"
puts [format "%-16s %-6s %9s %9s %9s" port figure netlist model difference]
set failures 0
dict for {key expected} $netlist {
  lassign $key port figure
  if {![dict exists $model $key]} {
    puts [format "%-16s %-6s %9.4f %9s" $port $figure $expected missing]
    incr failures
    continue
  }
  set actual [dict get $model $key]
  set difference [expr {$actual - $expected}]
  set verdict [expr {abs($difference) > $tolerance ? "  differs by more than $tolerance" : ""}]
  if {$verdict ne ""} {
    incr failures
  }
  puts [format "%-16s %-6s %9.4f %9.4f %9.4f%s" $port $figure $expected $actual $difference $verdict]
}

if {$failures} {
  puts "model arcs at $corner: $failures figures differ by more than $tolerance ns"
  exit 1
}
puts "model arcs at $corner: every figure within $tolerance ns"
