# -----------------------------------------------------------------------------
# link_clear_arcs.tcl  Slot link clear arcs timed for repair
# -----------------------------------------------------------------------------

# The clk_core side of the slot link is cleared at a clk_core edge, and the
# registers that rst_mac_n keeps read the link's logic at the next edge.
# The timer leaves paths through reset pins out by default, so the clear
# arcs of the link's registers are timed here and repaired with the rest.
# Every other reset asserts asynchronously or is only released, and clears
# every register that it reaches, so the other clear arcs stay out.
set link_sync [get_cells u_clkrst/u_link_core_rst_sync/q*]
if {[llength $link_sync] != 1} {
  error "the clk_core link synchronizer's last stage was not found"
}

set link_cells [dict create]
foreach pin [get_fanout -from [get_pins -of_objects $link_sync -filter "direction == output"] -endpoints_only -flat] {
  if {[get_property $pin lib_pin_name] eq "RESET_B"} {
    dict set link_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
if {[dict size $link_cells] < 100} {
  error "only [dict size $link_cells] registers behind the clk_core link synchronizer"
}

set other_resets {}
foreach pin [get_pins -hierarchical */RESET_B] {
  set cell [get_cells -of_objects $pin]
  if {![dict exists $link_cells [get_full_name $cell]]} {
    lappend other_resets $cell
  }
}
set_disable_timing -from RESET_B -to Q $other_resets

# The link's own registers are held in reset while these paths settle.
set link_resets {}
set link_registers {}
foreach name [dict keys $link_cells] {
  set cell [get_cells $name]
  lappend link_registers $cell
  lappend link_resets [get_pins -of_objects $cell -filter "name == RESET_B"]
}
set_false_path -through $link_resets -to $link_registers
set sta_preset_clear_arcs_enabled 1
puts "link clear arcs: [dict size $link_cells] link registers timed, [llength $other_resets] other clear arcs left out"
