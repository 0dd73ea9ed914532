# -----------------------------------------------------------------------------
# def_netlist.tcl  Verilog netlist of a layout, less some ports
# -----------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)

# Ports to drop
set block [ord::get_db_block]
set dropped 0
foreach pattern $::env(NETLIST_DROP_PORTS) {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      $bterm disconnect
      odb::dbBTerm_destroy $bterm
      incr dropped
    }
  }
}
if {$dropped == 0 && [llength $::env(NETLIST_DROP_PORTS)] > 0} {
  puts "Error: no port matches $::env(NETLIST_DROP_PORTS)"
  exit 1
}
puts "dropped $dropped ports"

write_verilog $::env(NETLIST_OUT)
