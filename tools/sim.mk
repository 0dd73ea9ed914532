# -----------------------------------------------------------------------------
# sim.mk  Scan shift, four-state and long testbench simulations
# -----------------------------------------------------------------------------

POPPY          ?= poppy
SIM_BUILD      ?= build/simchk
SIM_THREADS    ?= 4

$(if $(LAYOUT_DEF),,$(error tools/sim.mk reads LAYOUT_DEF, so it is included after the paths))
$(if $(RTL_SOURCES),,$(error tools/sim.mk reads RTL_SOURCES, so it is included after the paths))

# =============================================================================
# Models
# =============================================================================

SIM_CELL_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_SRAM_DIR    = $(SRAM_DIR)/verilog
SIM_NETLIST    ?= $(LAYOUT_NETLIST)
SIM_CELLS       = $(SIM_BUILD)/cells/sg13g2_stdcell.v
SIM_MODELS      = $(SIM_CELLS) $(SIM_CELL_DIR)/sg13g2_udp.v \
                  $(SIM_SRAM_DIR)/$(ROB_MACRO).v \
                  $(SIM_SRAM_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(SIM_SRAM_DIR)/$(COEF_MACRO).v \
                  $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# The kit's flops drive Q without delay. Behind a clock tree of buffers an
# event-driven simulator can then clock a flop after the one before it has
# changed, and a bit is lost, so the run-time copy gives every flop and
# latch output 0.1 ns.
SIM_Q_DELAY     = s/^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf \#0.1 (\2, \3);/

$(SIM_CELLS).sha256: $(SIM_CELL_DIR)/sg13g2_stdcell.v tools/sim.mk
$(SIM_CELLS): $(SIM_CELL_DIR)/sg13g2_stdcell.v $(SIM_CELLS).sha256
	mkdir -p $(@D)
	sed -E '$(SIM_Q_DELAY)' $< > $@.tmp
	grep -q 'buf #0.1 (Q,' $@.tmp || { echo "$@: no flop output found in the kit's models"; exit 1; }
	mv $@.tmp $@

# The SRAMs' functional view has no timing checks, and the cells' path
# delays and checks, all zero in the kit, are left out.
# $(call simulate,TOP,LOG,ARGUMENTS)
define simulate
	$(POPPY) sim --top $(1) -DFUNCTIONAL -nospecify --threads $(SIM_THREADS) $(3) > $(2) 2>&1
endef

# $(call sim_pass,TOP,LOG,ARGUMENTS,VERDICT): status 0 and the verdict in the
# log pass.
define sim_pass
	mkdir -p $(dir $(2))
	$(call simulate,$(1),$(2),$(3)) || { grep -E '^(ERROR|FATAL)|error' $(2) | head -20; \
	  echo "$(2): failed"; exit 1; }
	grep -q "$(strip $(4))" $(2) || { tail -5 $(2); echo "$(2): ended without its verdict"; exit 1; }
endef

# $(call sim_fail,TOP,LOG,ARGUMENTS,REASON): a bad input must end with an
# error, and for its own reason.
define sim_fail
	mkdir -p $(dir $(2))
	if $(call simulate,$(1),$(2),$(3)); then echo "$(2): the bad input passed"; exit 1; fi
	grep -q "$(strip $(4))" $(2) || { tail -5 $(2); echo "$(2): failed, but not for: $(strip $(4))"; exit 1; }
	grep -m 1 "$(strip $(4))" $(2)
endef

# =============================================================================
# Scan shift
# =============================================================================

SCAN_CHAIN_LIST ?= $(FLOW_RESULTS)/scan_chains.txt
SCAN_BENCH      = tb/scan_shift_tb.sv
SCAN_LOG        = $(SIM_BUILD)/scan_shift.log
SCAN_CASES      = $(SIM_BUILD)/scan-cases

# $(call scan_arguments,NETLIST)
scan_arguments  = $(SIM_MODELS) $(1) $(SCAN_BENCH) +scan_chains=$(SCAN_CHAIN_LIST)

.PHONY: scan-shift scan-shift-cases

scan-shift: $(LAYOUT_DEF) $(SIM_CELLS) $(SCAN_BENCH)
	$(call sim_pass,scan_shift_tb,$(SCAN_LOG),$(call scan_arguments,$(SIM_NETLIST)), \
	  all 8 chains passed)
	grep '^scan shift' $(SCAN_LOG)

# One chain one flop short, and one chain stopped at a flop that feeds
# itself, each in a copy of the routed netlist
scan-shift-cases: $(LAYOUT_DEF) $(SIM_CELLS) $(SCAN_BENCH) tests/cases/scan/break_link.py
	rm -rf $(SCAN_CASES)
	mkdir -p $(SCAN_CASES)
	$(PYTHON) tests/cases/scan/break_link.py $(SIM_NETLIST) $(SCAN_CHAIN_LIST) \
	  $(SCAN_CASES)/skip.v --chain 3 --position 200 --mode skip
	$(call sim_fail,scan_shift_tb,$(SCAN_CASES)/skip.log,$(call scan_arguments,$(SCAN_CASES)/skip.v), \
	  chain 3 has the wrong length)
	$(PYTHON) tests/cases/scan/break_link.py $(SIM_NETLIST) $(SCAN_CHAIN_LIST) \
	  $(SCAN_CASES)/hold.v --chain 5 --position 100 --mode hold
	$(call sim_fail,scan_shift_tb,$(SCAN_CASES)/hold.log,$(call scan_arguments,$(SCAN_CASES)/hold.v), \
	  chain 5 does not shift)
	@echo "scan shift cases: every broken chain was found"

# =============================================================================
# Four-state reset
# =============================================================================

FOUR_STATE_BENCH ?= tb/four_state_tb.sv
FOUR_STATE_LOG   = $(SIM_BUILD)/four_state.log
FOUR_STATE_CASES = $(SIM_BUILD)/four-state-cases
FOUR_STATE_RTL   = $(FOUR_STATE_CASES)/state_unreset
FOUR_STATE_ID    = $(FOUR_STATE_CASES)/id_metal_revision
BLOCK_ID_HEX    ?= d1f00400
ID_CASE_REASON   = ID reads 0xd1f00101, expected 0x$(BLOCK_ID_HEX) after reset
NETLIST_LOG      = $(SIM_BUILD)/four_state_netlist.log

.PHONY: four-state four-state-cases four-state-netlist

four-state: $(RTL_SOURCES) $(SIM_CELLS) $(FOUR_STATE_BENCH)
	$(call sim_pass,four_state_tb,$(FOUR_STATE_LOG),$(SIM_MODELS) $(RTL_SOURCES) $(FOUR_STATE_BENCH), \
	  no control output or divided clock unknown)
	grep '^four-state' $(FOUR_STATE_LOG)

# A run without the div_sync pulse, and two copies of the RTL: one with the
# register port's state left out of reset, one with the ID of release 1.2
four-state-cases: $(RTL_SOURCES) $(SIM_CELLS) $(FOUR_STATE_BENCH) \
                  tests/cases/fourstate/regs_state_unreset.patch \
                  tests/cases/fourstate/id_metal_revision.patch
	rm -rf $(FOUR_STATE_CASES)
	$(call sim_fail,four_state_tb,$(FOUR_STATE_CASES)/no_div_sync.log, \
	  $(SIM_MODELS) $(RTL_SOURCES) $(FOUR_STATE_BENCH) +skip_div_sync, \
	  unknown samples of the divided clocks)
	mkdir -p $(FOUR_STATE_RTL)
	cp --parents $(RTL_SOURCES) $(FOUR_STATE_RTL)
	patch -s -p1 -d $(FOUR_STATE_RTL) < tests/cases/fourstate/regs_state_unreset.patch
	$(call sim_fail,four_state_tb,$(FOUR_STATE_CASES)/state_unreset.log, \
	  $(SIM_MODELS) $(addprefix $(FOUR_STATE_RTL)/,$(RTL_SOURCES)) $(FOUR_STATE_BENCH), \
	  reg_ack is x)
	mkdir -p $(FOUR_STATE_ID)
	cp --parents $(RTL_SOURCES) $(FOUR_STATE_ID)
	patch -s -p1 -d $(FOUR_STATE_ID) < tests/cases/fourstate/id_metal_revision.patch
	$(call sim_fail,four_state_tb,$(FOUR_STATE_CASES)/id_metal_revision.log, \
	  $(SIM_MODELS) $(addprefix $(FOUR_STATE_ID)/,$(RTL_SOURCES)) $(FOUR_STATE_BENCH), \
	  $(ID_CASE_REASON))
	@echo "four-state cases: every bad input was found"

# The routed netlist from X, with its own bad stimulus. The cells carry an
# unknown clock through to the registers, so without the div_sync pulse the
# outputs themselves turn unknown.
four-state-netlist: $(LAYOUT_DEF) $(SIM_CELLS) $(FOUR_STATE_BENCH)
	$(call sim_pass,four_state_tb,$(NETLIST_LOG), \
	  -DNETLIST $(SIM_MODELS) $(SIM_NETLIST) $(FOUR_STATE_BENCH), \
	  no control output or divided clock unknown)
	grep '^four-state' $(NETLIST_LOG)
	$(call sim_fail,four_state_tb,$(SIM_BUILD)/four_state_netlist_no_div_sync.log, \
	  -DNETLIST $(SIM_MODELS) $(SIM_NETLIST) $(FOUR_STATE_BENCH) +skip_div_sync, \
	  unknown samples of control outputs)
	@echo "four-state netlist: clean from reset, and the run without div_sync was stopped"

# =============================================================================
# Testbench runs outside CI
# =============================================================================

BENCH_TB         ?= tb/difrx_tb.sv
LINK_RESET_CHECK = tests/bench/difrx_link_reset_check.sv
BENCH_FILES      = $(SIM_MODELS) $(RTL_SOURCES) $(BENCH_TB) $(LINK_RESET_CHECK)
BENCH_LOGS       = $(SIM_BUILD)/bench
BENCH_CASES      = $(SIM_BUILD)/bench-cases
RESET_CROSSINGS  = handover reject return stream_id register coef
RANDOM_SEEDS     = 1 2 3 4
RANDOM_TESTS     = resets workload coef

# The bench's latency probes reach inside the RTL, so they are built here
# and left out of the sign-off runs and of every netlist run.
BENCH_PROBES     = -DRTL_PROBES

# Each run takes one thread, so make -j4 runs four of them side by side.
# $(call bench,LOG,ARGUMENTS)
define bench
	$(POPPY) sim --top difrx_tb -DFUNCTIONAL -nospecify $(BENCH_PROBES) --threads 1 $(2) > $(1) 2>&1
endef

# $(call bench_pass,LOG,ARGUMENTS)
define bench_pass
	mkdir -p $(dir $(1))
	$(call bench,$(1),$(2)) || { grep -m 8 'BENCH FAIL' $(1); echo "$(1): failed"; exit 1; }
	grep -E '^BENCH (PASS|FAIL)' $(1) | tail -1 | grep -q '^BENCH PASS$$' \
	  || { tail -5 $(1); echo "$(1): ended without BENCH PASS"; exit 1; }
endef

# The link reset check is bound into difrx_clkrst, and the simulator only
# warns when a bind finds no module, so a run must show its summary line.
# $(call link_reset_check_ran,LOG)
link_reset_check_ran = grep -q '^link reset check: [0-9]* changes' $(1) \
                         || (echo "$(1): the link reset check did not run"; exit 1)

# $(call bench_fail,LOG,ARGUMENTS,REASON)
define bench_fail
	mkdir -p $(dir $(1))
	if $(call bench,$(1),$(2)); then echo "$(1): the bad input passed"; exit 1; fi
	grep -q "$(strip $(3))" $(1) || { tail -5 $(1); echo "$(1): failed, but not for: $(strip $(3))"; exit 1; }
	grep -m 1 "$(strip $(3))" $(1)
endef

RESET_SWEEPS     = $(addprefix reset-sweep-,$(RESET_CROSSINGS))
RANDOM_STARTS    = $(foreach seed,$(RANDOM_SEEDS),$(addprefix random-start-$(seed)-,$(RANDOM_TESTS)))
BENCH_TESTS     := $(patsubst +test=%,%,$(shell $(PYTHON) -c \
                     'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))'))
LATENCY_RUNS     = $(addprefix latency-,$(BENCH_TESTS))

.PHONY: reset-sweeps $(RESET_SWEEPS) late-saturation random-start $(RANDOM_STARTS) bench-latency \
        $(LATENCY_RUNS) bench-cases

# Every edge of each crossing's window, for rst_core_n, rst_mac_n and both
reset-sweeps: $(RESET_SWEEPS)
	@echo "reset sweeps: every point of every crossing passed"

$(RESET_SWEEPS): reset-sweep-%: $(SIM_CELLS)
	$(call bench_pass,$(BENCH_LOGS)/reset_sweep_$*.log,$(BENCH_FILES) +test=reset_sweep +crossing=$*)
	grep 'INFO reset sweep' $(BENCH_LOGS)/reset_sweep_$*.log
	$(call link_reset_check_ran,$(BENCH_LOGS)/reset_sweep_$*.log)

# 65,540 late packets, past the saturation of CNT_LATE
late-saturation: $(SIM_CELLS)
	$(call bench_pass,$(BENCH_LOGS)/late_saturation.log,$(BENCH_FILES) +test=late_saturation)
	grep 'late packets in' $(BENCH_LOGS)/late_saturation.log

# The design starts from random register and memory contents, one draw for
# each seed, and the bench takes no value before the first reset.
random-start: $(RANDOM_STARTS)
	@echo "random start: every run passed from $(words $(RANDOM_SEEDS)) draws"

$(RANDOM_STARTS): random-start-%: $(SIM_CELLS)
	$(call bench_pass,$(BENCH_LOGS)/random_start_$*.log,$(BENCH_FILES) \
	  --two-state=random:$(word 1,$(subst -, ,$*)) --two-state-module difrx \
	  +test=$(word 2,$(subst -, ,$*)))

# Every run of the bench, with the predictor and recovery latency of each
bench-latency: $(LATENCY_RUNS)
	@grep -H 'INFO latency' $(foreach test,$(BENCH_TESTS),$(BENCH_LOGS)/latency_$(test).log)
	@echo "bench latency: every run passed within the predictor and recovery limits"

$(LATENCY_RUNS): latency-%: $(SIM_CELLS)
	$(call bench_pass,$(BENCH_LOGS)/latency_$*.log,$(BENCH_FILES) +test=$*)
	grep 'INFO latency' $(BENCH_LOGS)/latency_$*.log
	$(call link_reset_check_ran,$(BENCH_LOGS)/latency_$*.log)

# Release 1.2's DELAY_CLAMPED: set by clamped writes, cleared by its W1C and
# rst_core_n, kept through rst_mac_n
bench-clamp: $(SIM_CELLS)
	$(call bench_pass,$(BENCH_LOGS)/clamp.log,$(BENCH_FILES) +test=clamp)

# =============================================================================
# Bad copies of the RTL
# =============================================================================

# Each case copies the RTL, applies its patch and runs the bench with its
# arguments, which must fail for its reason. A case's name gives the folder
# of its copy and the name of its log under BENCH_CASES.

# Resets
owned_patch                   = tests/cases/resets/owned_on_core_reset.patch
owned_arguments               = +test=reset_sweep +crossing=handover
owned_reason                  = is a prediction, yet no slot was lost
counters_patch                = tests/cases/resets/counters_unreset.patch
counters_arguments            = --two-state=random:1 --two-state-module difrx +test=workload
counters_reason               = at the end of the run

# rst_mac_n clears the clk_core side of the slot link between clk_core
# edges, or never reaches it
link_reset_patch              = tests/cases/bench/link_reset_at_once.patch
link_reset_arguments          = $(LINK_RESET_CHECK) +test=resets
link_reset_reason             = link reset check: link_core_rst_n went to 0 at
link_ignored_patch            = tests/cases/bench/link_reset_ignored.patch
link_ignored_arguments        = $(LINK_RESET_CHECK) +test=resets
link_ignored_reason           = link reset check: link_core_rst_n not low 3 clk_core edges after rst_mac_n fell

# Latency, one cycle late in the unit
prediction_patch              = tests/cases/latency/prediction_late.patch
prediction_arguments          = +test=loss
prediction_reason             = predictor latency: prediction 9 clk_core cycles after its issue
adaptation_patch              = tests/cases/latency/adaptation_late.patch
adaptation_arguments          = +test=loss
adaptation_reason             = predictor latency: adaptation 9 clk_core cycles after its issue
word_patch                    = tests/cases/latency/word_late.patch
word_arguments                = +test=ppm_fast
word_reason                   = recovery latency: NCO word 7 clk_div4 cycles after its pair

# Latency behind a clock gate. The unit's own clock shows its usual count,
# so only probes on the free-running clocks stop these copies.
predictor_held_patch          = tests/cases/latency/predictor_clock_held.patch
predictor_held_arguments      = +test=workload
predictor_held_reason         = predictor latency: prediction 10 clk_core cycles after its issue
recovery_held_patch           = tests/cases/latency/recovery_clock_held.patch
recovery_held_arguments       = +test=ppm_fast
recovery_held_reason          = recovery latency: NCO word 9 clk_div4 cycles after its pair

# ID with the metal revision of release 1.2
id_metal_revision_patch       = tests/cases/bench/id_metal_revision.patch
id_metal_revision_arguments   = +test=clamp
id_metal_revision_reason      = ID reads 0xd1f00101, expected 0x$(BLOCK_ID_HEX) after power-up

# DELAY_CLAMPED bugs
CLAMP_CASES                   = clamp_every_write clamp_not_sticky clamp_low_byte clamp_clear_any_bit \
                                clamp_clear_ignored clamp_core_reset_kept clamp_mac_reset_clears
$(foreach name,$(CLAMP_CASES),$(eval $(name)_patch = tests/cases/bench/$(name).patch) \
                              $(eval $(name)_arguments = +test=clamp))
clamp_every_write_reason      = expected 0x00000001 after writing 0x00000001 to DELAY
clamp_not_sticky_reason       = expected 0x00000011 after an in-range DELAY write that follows
clamp_low_byte_reason         = expected 0x00000011 after writing 0x00000128 to DELAY
clamp_clear_any_bit_reason    = expected 0x00000011 after writing 0xffffffef to STATUS
clamp_clear_ignored_reason    = expected 0x00000001 after writing 0x00000010 to STATUS
clamp_core_reset_kept_reason  = expected 0x00000001 after rst_core_n alone
clamp_mac_reset_clears_reason = expected 0x00000011 after rst_mac_n alone

# The RTL of releases 1.0 and 1.1, which has no DELAY_CLAMPED
release_1p1_clamp_patch       = tests/cases/bench/release_1p1.patch
release_1p1_clamp_arguments   = +test=clamp
release_1p1_clamp_reason      = expected 0x00000011 after writing 0x00000000 to DELAY
release_1p1_coef_patch        = tests/cases/bench/release_1p1.patch
release_1p1_coef_arguments    = +test=coef
release_1p1_coef_reason       = expected 0x00000012 after the register checks

# LOOP_KP with bit 15 stuck at 0, run in the register bench
REGISTER_BENCH               ?= tests/bench/difrx_registers_tb.sv
loop_kp_bit15_patch           = tests/cases/bench/loop_kp_bit15.patch
loop_kp_bit15_arguments       = +test=registers
loop_kp_bit15_reason          = LOOP_KP reads 0x00007fff, expected 0x0000ffff after writing 0xffffffff to LOOP_KP

BENCH_CASE_NAMES    = owned counters link_reset link_ignored prediction adaptation word predictor_held recovery_held \
                      id_metal_revision $(CLAMP_CASES) release_1p1_clamp release_1p1_coef
BENCH_CASE_RUNS     = $(addprefix bench-case-,$(BENCH_CASE_NAMES))
REGISTER_CASE_NAMES = loop_kp_bit15
REGISTER_CASE_RUNS  = $(addprefix bench-case-,$(REGISTER_CASE_NAMES))

# An empty reason would match any log, so every case must give all three.
$(foreach name,$(BENCH_CASE_NAMES) $(REGISTER_CASE_NAMES),$(foreach field,patch arguments reason, \
  $(if $(strip $($(name)_$(field))),,$(error tools/sim.mk: bench case $(name) has no $(field)))))

.PHONY: bench-clamp $(BENCH_CASE_RUNS) $(REGISTER_CASE_RUNS)

bench-cases: bench-clamp $(BENCH_CASE_RUNS) $(REGISTER_CASE_RUNS)
	@echo "bench cases: the clamp run passed and $(words $(BENCH_CASE_NAMES) $(REGISTER_CASE_NAMES)) bad copies were stopped"

$(BENCH_CASE_RUNS): bench-case-%: $(SIM_CELLS) $(BENCH_TB) $(sort $(foreach name,$(BENCH_CASE_NAMES),$($(name)_patch)))
	rm -rf $(BENCH_CASES)/$* $(BENCH_CASES)/$*.log
	mkdir -p $(BENCH_CASES)/$*
	cp --parents $(RTL_SOURCES) $(BENCH_CASES)/$*
	patch -s -p1 -d $(BENCH_CASES)/$* < $($*_patch)
	$(call bench_fail,$(BENCH_CASES)/$*.log, \
	  $(SIM_MODELS) $(addprefix $(BENCH_CASES)/$*/,$(RTL_SOURCES)) $(BENCH_TB) $($*_arguments), \
	  $($*_reason))

# The register bench is a top of its own and needs no probes.
$(REGISTER_CASE_RUNS): bench-case-%: $(SIM_CELLS) $(REGISTER_BENCH) $(foreach name,$(REGISTER_CASE_NAMES),$($(name)_patch))
	rm -rf $(BENCH_CASES)/$* $(BENCH_CASES)/$*.log
	mkdir -p $(BENCH_CASES)/$*
	cp --parents $(RTL_SOURCES) $(BENCH_CASES)/$*
	patch -s -p1 -d $(BENCH_CASES)/$* < $($*_patch)
	$(call sim_fail,difrx_registers_tb,$(BENCH_CASES)/$*.log, \
	  $(SIM_MODELS) $(addprefix $(BENCH_CASES)/$*/,$(RTL_SOURCES)) $(REGISTER_BENCH) $($*_arguments), \
	  $($*_reason))

# =============================================================================
# Register and macro activity of the workload run
# =============================================================================

ACTIVITY_DIR     = $(SIM_BUILD)/activity
ACTIVITY_CASES   = $(SIM_BUILD)/activity-cases
ACTIVITY_SCOPE   = difrx_tb.dut
ACTIVITY_PERIOD := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(DESIGN_FILE)"))["clocks"][0]["period_ns"])')
ACTIVITY_RUN     = +test=workload +period_ns=$(ACTIVITY_PERIOD)
ACTIVITY_MONITOR = tb/activity_monitor.sv
ACTIVITY_MAP     = $(ACTIVITY_DIR)/activity_map.json
ACTIVITY_LOG     = $(ACTIVITY_DIR)/workload.log
ACTIVITY_FATES   = $(ACTIVITY_DIR)/register_fates.txt
ACTIVITY_SCRIPTS = scripts/activity_binds.py scripts/register_activity.py scripts/macro_activity.py

# $(call activity_binds,DESIGN,FOLDER)
activity_binds   = $(PYTHON) scripts/activity_binds.py --design $(1) --constraints $(SDC_FILE) \
                     --cells $(SIM_CELL_DIR)/sg13g2_stdcell.v --binds $(2)/activity_binds.sv \
                     --map $(2)/activity_map.json

# $(call register_tables,LOG,FOLDER)
register_tables  = $(PYTHON) scripts/register_activity.py --map $(ACTIVITY_MAP) --log $(1) \
                     --fates $(ACTIVITY_FATES) --scope $(ACTIVITY_SCOPE) --run "$(ACTIVITY_RUN)" --out $(2)

# $(call macro_tables,LOG,FOLDER)
macro_tables     = $(PYTHON) scripts/macro_activity.py --map $(ACTIVITY_MAP) --log $(1) \
                     --scope $(ACTIVITY_SCOPE) --run "$(ACTIVITY_RUN)" --out $(2)

.PHONY: activity activity-cases

# The sign-off command takes its power activity from this run, which has no
# latency probes. Synthesis with free registers tells which flops are
# constant by construction.
activity: $(SIM_CELLS) $(ACTIVITY_MONITOR) $(ACTIVITY_SCRIPTS) tools/register_fates.tcl
	rm -rf $(ACTIVITY_DIR)
	mkdir -p $(ACTIVITY_DIR)
	$(call activity_binds,$(DESIGN_FILE),$(ACTIVITY_DIR))
	SYNTH_TOP=$(DESIGN_NAME) SYNTH_SOURCES="$(RTL_SOURCES)" REGISTER_FATES=$(ACTIVITY_FATES) \
	$(GATESYN) tools/register_fates.tcl > $(ACTIVITY_DIR)/register_fates.log 2>&1 \
	  || { tail -20 $(ACTIVITY_DIR)/register_fates.log; exit 1; }
	$(call sim_pass,difrx_tb,$(ACTIVITY_LOG), \
	  $(SIM_MODELS) $(RTL_SOURCES) $(BENCH_TB) $(ACTIVITY_MONITOR) $(ACTIVITY_DIR)/activity_binds.sv \
	  $(ACTIVITY_RUN), ^BENCH PASS$$)
	$(call register_tables,$(ACTIVITY_LOG),$(ACTIVITY_DIR))
	$(call macro_tables,$(ACTIVITY_LOG),$(ACTIVITY_DIR))

# Register clock gates and generate blocks that the binds must read. The
# gated case's bench compares each monitor's loads with the edges of the
# register's gated clock.
ACTIVITY_CASE_DIR = tests/cases/activity
GATED_CASE        = $(ACTIVITY_CASES)/gated
GATED_SOURCES     = rtl/difrx_clock_gate.sv $(ACTIVITY_CASE_DIR)/gated_register.sv
GATED_LOG         = $(GATED_CASE)/gated.log

# Bad gates and generate blocks, each a top module of bad_gates.sv, and the
# message that must stop the binds
gate_unconnected_reason = the enable of the register clock gate is not connected
gate_undriven_reason    = no driver found for bank_clk\[0\], the clock of register bank\[0\]
gate_misspelt_reason    = the enable of the register clock gate reads bank_lode
gate_outside_reason     = the register clock gate lies outside u_capture
generate_bounds_reason  = bounds of generate loop g_bit are not constant
generate_overlap_reason = bank\[0\] is written in more than one block or generate pass
ACTIVITY_BAD_CASES      = gate_unconnected gate_undriven gate_misspelt gate_outside generate_bounds \
                          generate_overlap
ACTIVITY_CASE_RUNS      = $(addprefix activity-case-,$(ACTIVITY_BAD_CASES))

$(foreach name,$(ACTIVITY_BAD_CASES), \
  $(if $(strip $($(name)_reason)),,$(error tools/sim.mk: activity case $(name) has no reason)))

.PHONY: activity-gated $(ACTIVITY_CASE_RUNS)

activity-gated: $(SIM_CELLS) $(ACTIVITY_MONITOR) $(ACTIVITY_SCRIPTS) $(GATED_SOURCES) \
                $(ACTIVITY_CASE_DIR)/gated_register.json $(ACTIVITY_CASE_DIR)/gated_bench.sv
	rm -rf $(GATED_CASE)
	mkdir -p $(GATED_CASE)
	$(call activity_binds,$(ACTIVITY_CASE_DIR)/gated_register.json,$(GATED_CASE))
	SYNTH_TOP=gated_register SYNTH_SOURCES="$(GATED_SOURCES)" REGISTER_FATES=$(GATED_CASE)/register_fates.txt \
	$(GATESYN) tools/register_fates.tcl > $(GATED_CASE)/register_fates.log 2>&1 \
	  || { tail -20 $(GATED_CASE)/register_fates.log; exit 1; }
	$(call sim_pass,gated_bench,$(GATED_LOG), \
	  $(SIM_CELLS) $(SIM_CELL_DIR)/sg13g2_udp.v $(GATED_SOURCES) $(ACTIVITY_CASE_DIR)/gated_bench.sv \
	  $(ACTIVITY_MONITOR) $(GATED_CASE)/activity_binds.sv, ^GATED PASS$$)
	$(PYTHON) scripts/register_activity.py --map $(GATED_CASE)/activity_map.json --log $(GATED_LOG) \
	  --fates $(GATED_CASE)/register_fates.txt --scope gated_bench.dut --run "gated case" --min-bits 1 \
	  --out $(GATED_CASE)
	grep '^GATED' $(GATED_LOG)
	awk '/^=/ { rule++ } rule >= 4 && rule <= 6' $(GATED_CASE)/registers.rst

$(ACTIVITY_CASE_RUNS): activity-case-%: $(ACTIVITY_SCRIPTS) $(ACTIVITY_CASE_DIR)/bad_gates.sv \
                                        $(ACTIVITY_CASE_DIR)/bad_gates.json
	rm -rf $(ACTIVITY_CASES)/$* $(ACTIVITY_CASES)/$*.log
	mkdir -p $(ACTIVITY_CASES)/$*
	$(call expect_failure,$(ACTIVITY_CASES)/$*.log,$($*_reason), \
	  $(call activity_binds,$(ACTIVITY_CASE_DIR)/bad_gates.json,$(ACTIVITY_CASES)/$*) --top $*)
	cat $(ACTIVITY_CASES)/$*.log

# The last run's log without one element of the slot times or with no edges
# on a write clock
activity-cases: activity-gated $(ACTIVITY_CASE_RUNS) $(ACTIVITY_SCRIPTS) \
                $(ACTIVITY_CASE_DIR)/drop_slot_time.sed $(ACTIVITY_CASE_DIR)/stop_write_clock.sed
	test -f $(ACTIVITY_LOG) || { echo "$(ACTIVITY_LOG): run make activity first"; exit 1; }
	rm -rf $(ACTIVITY_CASES)/registers $(ACTIVITY_CASES)/macros
	sed -f $(ACTIVITY_CASE_DIR)/drop_slot_time.sed $(ACTIVITY_LOG) > $(ACTIVITY_CASES)/no_slot_time.log
	$(call expect_failure,$(ACTIVITY_CASES)/registers.log,slot_linear\[3\]: not in the log, \
	  $(call register_tables,$(ACTIVITY_CASES)/no_slot_time.log,$(ACTIVITY_CASES)/registers))
	sed -E -f $(ACTIVITY_CASE_DIR)/stop_write_clock.sed $(ACTIVITY_LOG) > $(ACTIVITY_CASES)/write_stopped.log
	$(call expect_failure,$(ACTIVITY_CASES)/macros.log,has no edges, \
	  $(call macro_tables,$(ACTIVITY_CASES)/write_stopped.log,$(ACTIVITY_CASES)/macros))
	@cat $(ACTIVITY_CASES)/registers.log $(ACTIVITY_CASES)/macros.log
	@echo "activity cases: the gated case was read and every bad input was stopped for its own reason"
