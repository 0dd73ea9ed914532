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

FOUR_STATE_BENCH = tb/four_state_tb.sv
FOUR_STATE_LOG   = $(SIM_BUILD)/four_state.log
FOUR_STATE_CASES = $(SIM_BUILD)/four-state-cases
FOUR_STATE_RTL   = $(FOUR_STATE_CASES)/state_unreset
NETLIST_LOG      = $(SIM_BUILD)/four_state_netlist.log

.PHONY: four-state four-state-cases four-state-netlist

four-state: $(RTL_SOURCES) $(SIM_CELLS) $(FOUR_STATE_BENCH)
	$(call sim_pass,four_state_tb,$(FOUR_STATE_LOG),$(SIM_MODELS) $(RTL_SOURCES) $(FOUR_STATE_BENCH), \
	  no control output or divided clock unknown)
	grep '^four-state' $(FOUR_STATE_LOG)

# A run without the div_sync pulse, and the register port's state left out
# of reset in a copy of the RTL
four-state-cases: $(RTL_SOURCES) $(SIM_CELLS) $(FOUR_STATE_BENCH) \
                  tests/cases/fourstate/regs_state_unreset.patch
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

BENCH_FILES      = $(SIM_MODELS) $(RTL_SOURCES) tb/difrx_tb.sv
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
                     'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))'))
LATENCY_RUNS     = $(addprefix latency-,$(BENCH_TESTS))

.PHONY: reset-sweeps $(RESET_SWEEPS) late-saturation random-start $(RANDOM_STARTS) bench-latency \
        $(LATENCY_RUNS) bench-cases

# Every edge of each crossing's window, for rst_core_n, rst_mac_n and both
reset-sweeps: $(RESET_SWEEPS)
	@echo "reset sweeps: every point of every crossing passed"

$(RESET_SWEEPS): reset-sweep-%: $(SIM_CELLS)
	$(call bench_pass,$(BENCH_LOGS)/reset_sweep_$*.log,$(BENCH_FILES) +test=reset_sweep +crossing=$*)
	grep 'INFO reset sweep' $(BENCH_LOGS)/reset_sweep_$*.log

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

# Slot ownership kept across rst_mac_n must fail the sweep of the handover,
# and counters left out of reset must fail from a random start. A prediction
# flagged a cycle late must fail the loss run, and so must the last weight
# writes a cycle late. A recovery loop one flop longer at each end must fail
# a run with the loop closed.
BENCH_CASE_RTL   = $(BENCH_CASES)/rtl_owned $(BENCH_CASES)/rtl_counters \
                   $(BENCH_CASES)/rtl_prediction $(BENCH_CASES)/rtl_adaptation $(BENCH_CASES)/rtl_word

bench-cases: $(SIM_CELLS) tests/cases/resets/owned_on_core_reset.patch tests/cases/resets/counters_unreset.patch \
             tests/cases/latency/prediction_late.patch tests/cases/latency/adaptation_late.patch \
             tests/cases/latency/word_late.patch
	rm -rf $(BENCH_CASES)
	$(foreach copy,$(BENCH_CASE_RTL),mkdir -p $(copy) && cp --parents $(RTL_SOURCES) $(copy);)
	patch -s -p1 -d $(BENCH_CASES)/rtl_owned < tests/cases/resets/owned_on_core_reset.patch
	patch -s -p1 -d $(BENCH_CASES)/rtl_counters < tests/cases/resets/counters_unreset.patch
	patch -s -p1 -d $(BENCH_CASES)/rtl_prediction < tests/cases/latency/prediction_late.patch
	patch -s -p1 -d $(BENCH_CASES)/rtl_adaptation < tests/cases/latency/adaptation_late.patch
	patch -s -p1 -d $(BENCH_CASES)/rtl_word < tests/cases/latency/word_late.patch
	$(call bench_fail,$(BENCH_CASES)/owned.log, \
	  $(SIM_MODELS) $(addprefix $(BENCH_CASES)/rtl_owned/,$(RTL_SOURCES)) tb/difrx_tb.sv \
	  +test=reset_sweep +crossing=handover, \
	  is a prediction, yet no slot was lost)
	$(call bench_fail,$(BENCH_CASES)/counters.log, \
	  $(SIM_MODELS) $(addprefix $(BENCH_CASES)/rtl_counters/,$(RTL_SOURCES)) tb/difrx_tb.sv \
	  --two-state=random:1 --two-state-module difrx +test=workload, \
	  at the end of the run)
	$(call bench_fail,$(BENCH_CASES)/prediction.log, \
	  $(SIM_MODELS) $(addprefix $(BENCH_CASES)/rtl_prediction/,$(RTL_SOURCES)) tb/difrx_tb.sv +test=loss, \
	  predictor latency: prediction 9 clk_core cycles after its issue)
	$(call bench_fail,$(BENCH_CASES)/adaptation.log, \
	  $(SIM_MODELS) $(addprefix $(BENCH_CASES)/rtl_adaptation/,$(RTL_SOURCES)) tb/difrx_tb.sv +test=loss, \
	  predictor latency: adaptation 9 clk_core cycles after its issue)
	$(call bench_fail,$(BENCH_CASES)/word.log, \
	  $(SIM_MODELS) $(addprefix $(BENCH_CASES)/rtl_word/,$(RTL_SOURCES)) tb/difrx_tb.sv +test=ppm_fast, \
	  recovery latency: NCO word 7 clk_div4 cycles after its pair)
	@echo "bench cases: every bad input was found"
