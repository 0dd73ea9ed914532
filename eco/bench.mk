# -----------------------------------------------------------------------------
# bench.mk  Simulation checks of the release 2.1 ID change
# -----------------------------------------------------------------------------

ECO_NETLIST            ?= $(ECO_BUILD)/results/metal_eco.v
ECO_CHANGES            ?= eco/changes.txt

# The ECO's sub-makes write their own runs to $(ECO_BUILD)/simchk.
ECO_SIMCHK              = $(ECO_BUILD)/simchk/patched

ECO_BENCH               = $(ECO_SOURCES)/tb/difrx_tb.sv
ECO_FOUR_STATE_BENCH    = $(ECO_SOURCES)/tb/four_state_tb.sv
ECO_REGISTER_BENCH      = $(ECO_SOURCES)/tests/bench/difrx_registers_tb.sv
ECO_MODEL               = $(ECO_SOURCES)/model

# The released RTL is read from design.json, since the ECO's sub-makes set
# RTL_SOURCES to the patched copies. It reads 0xD1F0_0200 and release 2.1
# 0xD1F0_0201.
ECO_RELEASED_RTL       := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_ID_REASON           = ID reads 0xd1f00200, expected 0xd1f00201 after power-up
ECO_FOUR_STATE_REASON   = ID reads 0xd1f00200, expected 0xd1f00201 after reset
ECO_FOUR_STATE_VERDICT  = no control output or divided clock unknown

# =============================================================================
# Cell models
# =============================================================================

# The kit's models with the flop output delay of tools/sim.mk
ECO_SIM_CELLS           = $(ECO_SIMCHK)/cells/sg13g2_stdcell.v
ECO_SIM_MODELS          = $(ECO_SIM_CELLS) $(filter-out $(SIM_CELLS),$(SIM_MODELS))

$(ECO_SIM_CELLS).sha256: $(SIM_CELL_DIR)/sg13g2_stdcell.v tools/sim.mk
$(ECO_SIM_CELLS): $(SIM_CELL_DIR)/sg13g2_stdcell.v $(ECO_SIM_CELLS).sha256
	mkdir -p $(@D)
	sed -E '$(SIM_Q_DELAY)' $< > $@.tmp
	grep -q 'buf #0.1 (Q,' $@.tmp || { echo "$@: no flop output found in the kit's models"; exit 1; }
	mv $@.tmp $@

# =============================================================================
# Testbench runs
# =============================================================================

# The sign-off list of runs, read from the ECO's design file once it exists,
# and the clamp run
ECO_DESIGN_FILE         = $(firstword $(wildcard eco/design.json) design.json)
ECO_BENCH_PLUSARGS     := $(shell $(PYTHON) -c \
                            'import json; print(" ".join(json.load(open("$(ECO_DESIGN_FILE)"))["bench"]["plusargs"]))')
ECO_BENCH_TESTS         = clamp $(patsubst +test=%,%,$(ECO_BENCH_PLUSARGS))
ECO_BENCH_RUNS          = $(addprefix eco-run-,$(ECO_BENCH_TESTS))
ECO_REGISTER_TESTS      = registers loop
ECO_REGISTER_RUNS       = $(addprefix eco-register-run-,$(ECO_REGISTER_TESTS))
ECO_BENCH_LOGS          = $(ECO_SIMCHK)/bench
ECO_BENCH_CASES         = $(ECO_SIMCHK)/bench-cases

.PHONY: eco-bench $(ECO_BENCH_RUNS) eco-register-bench $(ECO_REGISTER_RUNS) eco-bench-cases

eco-bench: $(ECO_BENCH_RUNS)
	@test -n "$(ECO_BENCH_PLUSARGS)" || { echo "$(ECO_DESIGN_FILE): no bench runs"; exit 1; }
	@test -z "$(filter-out +test=%,$(ECO_BENCH_PLUSARGS))" \
	  || { echo "$(ECO_DESIGN_FILE): not a test: $(filter-out +test=%,$(ECO_BENCH_PLUSARGS))"; exit 1; }
	@grep -H 'INFO latency' $(foreach test,$(ECO_BENCH_TESTS),$(ECO_BENCH_LOGS)/$(test).log)
	@echo "eco bench: $(words $(ECO_BENCH_TESTS)) runs passed on the patched RTL ($(ECO_DESIGN_FILE) and clamp)"

# The bench's latency probes reach inside the RTL, as in the release's own
# latency runs.
$(ECO_BENCH_RUNS): eco-run-%: $(ECO_BUILD)/sources.applied $(ECO_SIM_CELLS)
	$(call bench_pass,$(ECO_BENCH_LOGS)/$*.log,$(ECO_SIM_MODELS) $(ECO_RTL_SOURCES) $(ECO_BENCH) +test=$*)

eco-register-bench: $(ECO_REGISTER_RUNS)
	@echo "eco register bench: $(words $(ECO_REGISTER_TESTS)) runs passed on the patched RTL"

$(ECO_REGISTER_RUNS): SIM_THREADS = 1
$(ECO_REGISTER_RUNS): eco-register-run-%: $(ECO_BUILD)/sources.applied $(ECO_SIM_CELLS)
	$(call sim_pass,difrx_registers_tb,$(ECO_BENCH_LOGS)/registers_$*.log, \
	  $(ECO_SIM_MODELS) $(ECO_RTL_SOURCES) $(ECO_REGISTER_BENCH) +test=$*,^BENCH PASS$$)

# The released RTL against the patched benches
eco-bench-cases: SIM_THREADS = 1
eco-bench-cases: $(ECO_BUILD)/sources.applied $(ECO_SIM_CELLS)
	rm -rf $(ECO_BENCH_CASES)
	$(call bench_fail,$(ECO_BENCH_CASES)/released_rtl.log, \
	  $(ECO_SIM_MODELS) $(ECO_RELEASED_RTL) $(ECO_BENCH) +test=clamp,$(ECO_ID_REASON))
	$(call sim_fail,difrx_registers_tb,$(ECO_BENCH_CASES)/released_rtl_registers.log, \
	  $(ECO_SIM_MODELS) $(ECO_RELEASED_RTL) $(ECO_REGISTER_BENCH) +test=registers,$(ECO_ID_REASON))
	@echo "eco bench cases: the released RTL was stopped by both benches"

# =============================================================================
# Four-state reset
# =============================================================================

ECO_FOUR_STATE_LOG      = $(ECO_SIMCHK)/four_state.log
ECO_FOUR_STATE_CASES    = $(ECO_SIMCHK)/four-state-cases
ECO_NETLIST_LOG         = $(ECO_SIMCHK)/four_state_netlist.log
ECO_NETLIST_CASES       = $(ECO_SIMCHK)/four-state-netlist-cases
ECO_NETLIST_UNDONE      = $(ECO_NETLIST_CASES)/id_undone.v
ECO_FOUR_STATE_TARGETS  = eco-four-state eco-four-state-cases eco-four-state-netlist eco-four-state-netlist-cases

.PHONY: $(ECO_FOUR_STATE_TARGETS)

# One thread for each run, so that make -j4 stays on four cores
$(ECO_FOUR_STATE_TARGETS): SIM_THREADS = 1

eco-four-state: $(ECO_BUILD)/sources.applied $(ECO_SIM_CELLS)
	$(call sim_pass,four_state_tb,$(ECO_FOUR_STATE_LOG), \
	  $(ECO_SIM_MODELS) $(ECO_RTL_SOURCES) $(ECO_FOUR_STATE_BENCH),$(ECO_FOUR_STATE_VERDICT))
	grep '^four-state' $(ECO_FOUR_STATE_LOG)

eco-four-state-cases: $(ECO_BUILD)/sources.applied $(ECO_SIM_CELLS)
	rm -rf $(ECO_FOUR_STATE_CASES)
	$(call sim_fail,four_state_tb,$(ECO_FOUR_STATE_CASES)/released_rtl.log, \
	  $(ECO_SIM_MODELS) $(ECO_RELEASED_RTL) $(ECO_FOUR_STATE_BENCH),$(ECO_FOUR_STATE_REASON))
	@echo "eco four-state cases: the released RTL was stopped"

eco-four-state-netlist: $(ECO_BUILD)/sources.applied $(ECO_SIM_CELLS) $(ECO_NETLIST)
	$(call sim_pass,four_state_tb,$(ECO_NETLIST_LOG), \
	  -DNETLIST $(ECO_SIM_MODELS) $(ECO_NETLIST) $(ECO_FOUR_STATE_BENCH),$(ECO_FOUR_STATE_VERDICT))
	grep '^four-state' $(ECO_NETLIST_LOG)

# The routed netlist with every pin row of the change list on a base cell
# put back on its old net, which gives the read path of release 2.0 again
eco-four-state-netlist-cases: $(ECO_BUILD)/sources.applied $(ECO_SIM_CELLS) $(ECO_NETLIST) $(ECO_CHANGES) \
                              tests/cases/eco/undo_pin_changes.py
	rm -rf $(ECO_NETLIST_CASES)
	mkdir -p $(ECO_NETLIST_CASES)
	$(PYTHON) tests/cases/eco/undo_pin_changes.py $(ECO_NETLIST) $(ECO_CHANGES) $(ECO_NETLIST_UNDONE)
	$(call sim_fail,four_state_tb,$(ECO_NETLIST_CASES)/id_undone.log, \
	  -DNETLIST $(ECO_SIM_MODELS) $(ECO_NETLIST_UNDONE) $(ECO_FOUR_STATE_BENCH),$(ECO_FOUR_STATE_REASON))
	@echo "eco four-state netlist cases: the netlist with the ID fix undone was stopped"

# =============================================================================
# Model
# =============================================================================

ECO_MODEL_LOGS          = $(ECO_SIMCHK)/model
ECO_VECTORS             = $(ECO_MODEL_LOGS)/vectors
ECO_MODEL_RELEASED      = $(ECO_MODEL_LOGS)/released

.PHONY: eco-model-check

# The patched model passes its tests and writes tb/vectors unchanged. The
# patched tests must stop the released model.
eco-model-check: $(ECO_BUILD)/sources.applied
	rm -rf $(ECO_MODEL_LOGS)
	mkdir -p $(ECO_MODEL_LOGS)
	$(PYTHON) $(ECO_MODEL)/test_model.py > $(ECO_MODEL_LOGS)/test_model.log 2>&1 \
	  || { grep FAIL $(ECO_MODEL_LOGS)/test_model.log; exit 1; }
	tail -1 $(ECO_MODEL_LOGS)/test_model.log
	$(PYTHON) $(ECO_MODEL)/gen_vectors.py --out $(ECO_VECTORS) > $(ECO_MODEL_LOGS)/vectors.log 2>&1 \
	  || { tail -5 $(ECO_MODEL_LOGS)/vectors.log; exit 1; }
	diff -rq tb/vectors $(ECO_VECTORS) || { echo "$(ECO_VECTORS): differ from tb/vectors"; exit 1; }
	mkdir -p $(ECO_MODEL_RELEASED)
	cp $(ECO_MODEL)/*.py $(ECO_MODEL_RELEASED)/
	cp model/difrx_model.py $(ECO_MODEL_RELEASED)/
	$(call expect_failure,$(ECO_MODEL_LOGS)/released_model.log,FAIL  test_register_id, \
	  $(PYTHON) $(ECO_MODEL_RELEASED)/test_model.py)
	grep FAIL $(ECO_MODEL_LOGS)/released_model.log
	@echo "eco model check: the model tests passed, the vectors are unchanged and the released model was stopped"

# =============================================================================
# All
# =============================================================================

.PHONY: eco-sim-checks

eco-sim-checks: eco-bench eco-register-bench eco-bench-cases eco-four-state eco-four-state-cases \
                eco-four-state-netlist eco-four-state-netlist-cases eco-model-check
	@echo "eco sim checks: every run passed and every bad input was stopped"
