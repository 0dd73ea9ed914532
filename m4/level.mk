# -----------------------------------------------------------------------------
# level.mk  Design file, constraints and build folders of difrx_m4
# -----------------------------------------------------------------------------

DESIGN_FILE             = m4/design.json
export SDC_FILE         = constraints/m4/func.sdc

M4_BUILD                = build/m4
FLOW_BUILD              = $(M4_BUILD)/flow
export SYNTH_NETLIST    = $(FLOW_BUILD)/synth/$(DESIGN_NAME).v
VIEWS_DIR               = $(M4_BUILD)/views
SIM_BUILD               = $(M4_BUILD)/simchk
EQUIV_BUILD             = $(M4_BUILD)/equiv
FILL_TIMING             = $(M4_BUILD)/fill-timing
METAL_ECO_BUILD         = $(M4_BUILD)/metal-eco
FOOTPRINT_CASE          = tests/cases/footprint/move_one_pin_m4.sed
README_IMAGE            = doc/images/difrx_m4_routed.png
