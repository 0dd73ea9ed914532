# -----------------------------------------------------------------------------
# power.mk  Sign-off power broken into tables
# -----------------------------------------------------------------------------

# =============================================================================
# Inputs
# =============================================================================

# The sign-off output folder, the layout that it judged and the parasitics of
# its power check (typical) and of its slow timing corner
POWER_RUN_DIR   ?= build/signoff/$(DESIGN_NAME)
POWER_DEF       ?= $(LAYOUT_DEF)
POWER_NETLIST   ?= $(basename $(POWER_DEF)).v
POWER_SPEF      ?= $(POWER_RUN_DIR)/parasitics/typ_1p20V_25C.spef
POWER_SLOW_SPEF ?= $(POWER_RUN_DIR)/parasitics/slow_1p08V_125C.spef
POWER_TABLES    ?= build/power

# The run without register clock gates (signoff-11) that gives the figures
# per sink and the power that the gates act on: its tables, sign-off output
# and layout. A run is its own base by default.
POWER_BASE_TABLES  ?= $(POWER_TABLES)
POWER_BASE_RUN_DIR ?= $(POWER_RUN_DIR)
POWER_BASE_DEF     ?= $(POWER_DEF)
POWER_BASE_CHAINS  ?= $(dir $(POWER_BASE_DEF))scan_chains.txt

POWER_UNITS     = u_ingress u_rob u_playout u_conceal u_recovery u_resampler u_regs u_clkrst
POWER_CLOCKS    = clk_core clk_mac clk_div2 clk_div4
POWER_MACROS    = $(ROB_MACRO) $(COEF_MACRO)
POWER_CELL_LIB  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# One thread for each timer session, so the two can run side by side.
POWER_STA       = sta -no_splash -threads 1 -exit

# =============================================================================
# Tables
# =============================================================================

.PHONY: power-tables power-cases

# A layout with register clock gates is set against the base's run, whose
# tables, sign-off output and layout the POWER_BASE_* variables name. The
# activity and the estimate of make power-plan-gates are read where present.
power-tables: $(POWER_TABLES)/timing.tsv $(POWER_TABLES)/clock_pins.tsv
	$(if $(POWER_RUN),,$(error POWER_RUN must name the run record, as in POWER_RUN=power-1))
	$(PYTHON) scripts/power_breakdown.py --run $(POWER_RUN) --run-dir $(POWER_RUN_DIR) \
	  --def $(POWER_DEF) --spef $(POWER_SPEF) --timing $(POWER_TABLES)/timing.tsv \
	  --clock-pins $(POWER_TABLES)/clock_pins.tsv --liberty $(POWER_CELL_LIB) \
	  --macros $(POWER_MACROS) --units $(POWER_UNITS) --clocks $(POWER_CLOCKS) \
	  --base-tables $(POWER_BASE_TABLES) --base-run-dir $(POWER_BASE_RUN_DIR) \
	  $(addprefix --registers ,$(wildcard $(POWER_REGISTERS))) \
	  $(addprefix --estimate ,$(wildcard $(POWER_GATE_TABLE))) \
	  --output $(POWER_TABLES)

# Clocks, connectivity and setup slack, in a session read as sign-off reads
# its func mode at the slow corner
$(POWER_TABLES)/timing.tsv.sha256: $(POWER_NETLIST) $(POWER_SLOW_SPEF) $(SDC_FILE) scripts/power_timing.tcl
$(POWER_TABLES)/timing.tsv: $(POWER_TABLES)/timing.tsv.sha256
	mkdir -p $(@D)
	POWER_LIB_FILES="$(SLOW_LIB_FILES)" POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SLOW_SPEF) \
	POWER_SDC=$(SDC_FILE) POWER_FACTS=$@ \
	  $(POWER_STA) scripts/power_timing.tcl > $(@D)/timing.log 2>&1 \
	  || { grep -v ^Warning $(@D)/timing.log | tail -20; rm -f $@; exit 1; }

# Flop clock pins and SRAM ports at the workload's activity, in the power
# check's own session
$(POWER_TABLES)/clock_pins.tsv.sha256: $(POWER_NETLIST) $(POWER_SPEF) $(POWER_RUN_DIR)/power/power.tcl \
                                       $(POWER_RUN_DIR)/power/ports.sdc \
                                       $(POWER_RUN_DIR)/activity/activity.tcl scripts/power_clock_pins.tcl
$(POWER_TABLES)/clock_pins.tsv: $(POWER_TABLES)/clock_pins.tsv.sha256
	mkdir -p $(@D)
	POWER_RUN_DIR=$(POWER_RUN_DIR) POWER_NETLIST=$(POWER_NETLIST) POWER_SPEF=$(POWER_SPEF) \
	POWER_MACROS="$(POWER_MACROS)" POWER_GATE_CELL=$(CLOCK_GATE_CELL) POWER_CLOCK_PINS=$@ \
	  $(POWER_STA) scripts/power_clock_pins.tcl > $(@D)/clock_pins.log 2>&1 \
	  || { grep -v ^Warning $(@D)/clock_pins.log | tail -20; rm -f $@; exit 1; }

# =============================================================================
# Bad inputs
# =============================================================================

# Each must be stopped for its own reason. The sign-off folder of the
# activity case holds the real run's files but for the workload's activity.
POWER_CASES      = $(POWER_TABLES)/cases
POWER_CASE_FILES = tests/cases/power
POWER_CASE_ARGS  = --spef $(POWER_SPEF) --timing $(POWER_TABLES)/timing.tsv \
                   --clock-pins $(POWER_TABLES)/clock_pins.tsv --liberty $(POWER_CELL_LIB) \
                   --macros $(POWER_MACROS) --units $(POWER_UNITS) --clocks $(POWER_CLOCKS) \
                   --base-tables $(POWER_BASE_TABLES) --base-run-dir $(POWER_BASE_RUN_DIR)

# $(call power_case,NAME,TEXT,RUN_DIR,DEF)
power_case = $(call expect_failure,$(POWER_CASES)/$(1).log,$(2), \
               $(PYTHON) scripts/power_breakdown.py --run case --run-dir $(3) --def $(4) \
                 $(POWER_CASE_ARGS) --output $(POWER_CASES)/$(1))

power-cases: $(POWER_TABLES)/timing.tsv $(POWER_TABLES)/clock_pins.tsv
	rm -rf $(POWER_CASES)
	$(call power_case,unparsed_line,a power that is not a number, \
	  $(POWER_CASE_FILES)/unparsed_line,$(POWER_DEF))
	$(call power_case,parts_short,switching and leakage power, \
	  $(POWER_CASE_FILES)/parts_short,$(POWER_DEF))
	$(call power_case,instances_short,instances.tsv against power_mw, \
	  $(POWER_CASE_FILES)/instances_short,$(POWER_DEF))
	$(call power_case,other_layout,the DEF and instances.tsv differ, \
	  $(POWER_RUN_DIR),$(POWER_CASE_FILES)/two_cells.def)
	$(call expect_failure,$(POWER_CASES)/other_gates.log,the estimate and the layout differ, \
	  $(PYTHON) scripts/power_breakdown.py --run case --run-dir $(POWER_RUN_DIR) --def $(POWER_DEF) \
	    $(POWER_CASE_ARGS) --estimate $(POWER_CASE_FILES)/other_gates.tsv \
	    --output $(POWER_CASES)/other_gates)
	mkdir -p $(POWER_CASES)/no_activity/power $(POWER_CASES)/no_activity/activity
	ln -s $(abspath $(POWER_RUN_DIR))/power/power.tcl $(abspath $(POWER_RUN_DIR))/power/ports.sdc \
	  $(POWER_CASES)/no_activity/power/
	cp $(POWER_CASE_FILES)/clocks_only_activity.tcl $(POWER_CASES)/no_activity/activity/activity.tcl
	$(call expect_failure,$(POWER_CASES)/no_activity.log,activity covers, \
	  env POWER_RUN_DIR=$(POWER_CASES)/no_activity POWER_NETLIST=$(POWER_NETLIST) \
	    POWER_SPEF=$(POWER_SPEF) POWER_MACROS="$(POWER_MACROS)" POWER_GATE_CELL=$(CLOCK_GATE_CELL) \
	    POWER_CLOCK_PINS=$(POWER_CASES)/no_activity/clock_pins.tsv \
	    $(POWER_STA) scripts/power_clock_pins.tcl)
	$(call expect_failure,$(POWER_CASES)/no_clock.log,defines no clock, \
	  env POWER_LIB_FILES="$(SLOW_LIB_FILES)" POWER_NETLIST=$(POWER_NETLIST) \
	    POWER_SPEF=$(POWER_SLOW_SPEF) POWER_SDC=$(POWER_CASE_FILES)/no_clock.sdc \
	    POWER_FACTS=$(POWER_CASES)/no_clock/timing.tsv $(POWER_STA) scripts/power_timing.tcl)
	@echo "power cases: every bad input was stopped for its own reason"

# =============================================================================
# Clock-gate estimate
# =============================================================================

# Savings of register clock gates, from the tables above and the register
# loads of the workload run (make activity)
POWER_CHAINS       ?= $(dir $(POWER_DEF))scan_chains.txt
POWER_REGISTERS    ?= $(SIM_BUILD)/activity/registers.csv

# $(call gating_estimate,REGISTERS,OUTPUT)
gating_estimate = $(PYTHON) scripts/gating_estimate.py --registers $(1) \
                    --clock-trees $(POWER_TABLES)/clock_trees.txt --clock-roots $(POWER_TABLES)/clock_roots.txt \
                    --instances $(POWER_RUN_DIR)/power/instances.tsv --def $(POWER_DEF) \
                    --chains $(POWER_CHAINS) --run "$(POWER_RUN)" --output $(2)

.PHONY: power-plan power-plan-cases
power-plan: $(POWER_TABLES)/clock_trees.txt $(POWER_REGISTERS) scripts/gating_estimate.py
	$(call gating_estimate,$(POWER_REGISTERS),$(POWER_TABLES)/gating.txt)

# A register on a clock that the tables do not know must stop the estimate,
# and so must a register clock gate that clocks no flop.
power-plan-cases: $(POWER_TABLES)/clock_trees.txt scripts/gating_estimate.py
	mkdir -p $(POWER_CASES)
	$(call expect_failure,$(POWER_CASES)/unknown_clock.log,on unknown clock, \
	  $(call gating_estimate,tests/cases/power/unknown_clock_registers.csv,$(POWER_CASES)/gating.txt))
	$(call expect_failure,$(POWER_CASES)/gate_without_flops.log,drives no flop, \
	  $(call gate_estimate,tests/cases/power/gate_without_flops.v, \
	    tests/cases/power/unknown_clock_registers.csv,$(POWER_CASES)/gates.txt))
	@echo "power plan cases: the register on an unknown clock and the gate without flops were stopped"

# =============================================================================
# Estimate of the built gates
# =============================================================================

# Every register clock gate of the synthesized netlist with the flops that it
# clocks, at the base's figures per sink
POWER_GATE_NETLIST ?= $(SYNTH_NETLIST)
POWER_GATE_TABLE   ?= $(POWER_TABLES)/gates.tsv

# $(call gate_estimate,NETLIST,REGISTERS,OUTPUT)
gate_estimate = $(PYTHON) scripts/gating_estimate.py --netlist $(1) --registers $(2) \
                  --liberty $(POWER_CELL_LIB) --gate-buffer $(GATE_BUFFER) \
                  --clock-trees $(POWER_BASE_TABLES)/clock_trees.txt \
                  --clock-roots $(POWER_BASE_TABLES)/clock_roots.txt \
                  --instances $(POWER_BASE_RUN_DIR)/power/instances.tsv --def $(POWER_BASE_DEF) \
                  --chains $(POWER_BASE_CHAINS) --run "$(POWER_RUN)" --output $(3)

.PHONY: power-plan-gates
power-plan-gates: $(POWER_GATE_NETLIST) $(POWER_REGISTERS) scripts/gating_estimate.py
	mkdir -p $(dir $(POWER_GATE_TABLE))
	$(call gate_estimate,$(POWER_GATE_NETLIST),$(POWER_REGISTERS),$(POWER_GATE_TABLE:.tsv=.txt))
