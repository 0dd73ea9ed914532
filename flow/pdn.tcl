# -----------------------------------------------------------------------------
# pdn.tcl  Metal1 rails, Metal5 and TopMetal1 straps, SRAM grids
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

# Supply pins are the TopMetal1 straps, since TopMetal2 belongs to the chip.
# The Metal5 straps lie midway between two rails: over a rail they would stop
# its vias up to TopMetal1.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5    -width 2.00 -pitch 75.60 -offset 39.69
add_pdn_stripe -grid core -layer TopMetal1 -width 4.00 -pitch 75.60 -offset 13.60
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# =============================================================================
# SRAM grids
# =============================================================================

# The SRAMs' supplies are upright Metal4 pins that the core grid never
# reaches. Metal5 straps at a 20 um pitch cross them, so that some land on
# the short VDD! pins beside the array as well.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo 2
add_pdn_stripe -grid sram -layer Metal5 -width 2.00 -pitch 20.00 -offset 4.00
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# =============================================================================
# Connectivity
# =============================================================================

# Cells are not legal yet, so the grid is checked with the macros alone here,
# and with every cell after placement.
source flow/supply_check.tcl
check_supplies floorplan -floorplanning
