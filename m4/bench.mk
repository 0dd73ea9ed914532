# -----------------------------------------------------------------------------
# bench.mk  Simulation checks of the derivative difrx_m4
# -----------------------------------------------------------------------------

# These run in the derivative's own make. The block's make hands each of
# them on, as it does every other m4-TARGET.
M4_SIM_TARGETS = m4-bench m4-register-bench m4-id-cases m4-model-check m4-read-cases \
                 m4-four-state-netlist m4-sim-checks

ifneq ($(LEVEL),difrx_m4)

.PHONY: $(M4_SIM_TARGETS)
$(M4_SIM_TARGETS):
	$(M4_MAKE) $@

else

# =============================================================================
# Patched benches
# =============================================================================

# The block's benches stay as they are. The derivative's runs take the
# copies that expect its ID, and the testbench runs carry the read check on
# the macro pins. tools/sim.mk has already read its defaults into the
# prerequisites, so the copies are added below.
BENCH_TB          = $(M4_SOURCES)/tb/difrx_tb.sv
FOUR_STATE_BENCH  = $(M4_SOURCES)/tb/four_state_tb.sv
REGISTER_BENCH    = $(M4_SOURCES)/tests/bench/difrx_registers_tb.sv
M4_READ_CHECK     = tests/bench/difrx_m4_read_check.sv
BENCH_FILES      += $(M4_READ_CHECK)

# The simulator only warns when a bind finds no difrx_rob, as in a netlist,
# so every log must show the checker's summary line.
# $(call read_check_ran,LOG)
read_check_ran    = grep -q '^read check: [0-9]* reads checked' $(1) \
                      || (echo "$(1): the read check did not run"; exit 1)

# The read check stays out of the sign-off bench of m4/design.json. The
# sign-off command refuses a bench that reaches inside the design, and its
# netlist runs would drop the bind without a word.

# =============================================================================
# Read check cases
# =============================================================================

# Each case patches a copy of the reorder buffer and runs the bench with the
# read check, which must stop it for its reason. The good buffer passes the
# same run.
#
# The enables held through the no-operation edge and the capture one edge
# early both pass every bench run without the read check, because the kit's
# model puts the word on B_DOUT at the read edge and holds it. The early
# capture also passes the bench on its synthesized netlist and equivalence
# with its own RTL, and timing can't see it either, since the constraints
# give every path from the macros two cycles. Only the check on the pins
# stops it.
M4_READ_CASES      = $(SIM_BUILD)/read-cases
M4_ROB             = rtl/m4/difrx_rob.sv
M4_READ_RUN        = +test=reorder

read_every_cycle_reason      = at two consecutive B_CLK edges
capture_first_edge_reason    = capture_load high at an edge other than the second after a read
capture_late_reason          = was not captured at the second edge
read_request_polarity_reason = yet no read reached the macro pins

M4_READ_CASE_NAMES = read_every_cycle capture_first_edge capture_late read_request_polarity
M4_READ_CASE_RUNS  = $(addprefix m4-read-case-,$(M4_READ_CASE_NAMES))

$(foreach name,$(M4_READ_CASE_NAMES), \
  $(if $(strip $($(name)_reason)),,$(error m4/bench.mk: read case $(name) has no reason)))

# $(call m4_case_rtl,NAME): the derivative's RTL with the case's buffer
m4_case_rtl        = $(patsubst $(M4_ROB),$(M4_READ_CASES)/$(1)/$(M4_ROB),$(RTL_SOURCES))

.PHONY: m4-read-cases m4-read-good m4-read-unchecked $(M4_READ_CASE_RUNS)

m4-read-cases: m4-read-good $(M4_READ_CASE_RUNS) m4-read-unchecked
	@echo "m4 read cases: the good buffer passed and $(words $(M4_READ_CASE_NAMES)) bad copies were stopped by the read check"

m4-read-good: $(M4_BUILD)/sources.applied $(SIM_CELLS) $(M4_READ_CHECK)
	$(call bench_pass,$(M4_READ_CASES)/good.log,$(BENCH_FILES) $(M4_READ_RUN))
	$(call read_check_ran,$(M4_READ_CASES)/good.log)
	grep '^read check' $(M4_READ_CASES)/good.log

$(M4_READ_CASE_RUNS): m4-read-case-%: $(M4_BUILD)/sources.applied $(SIM_CELLS) $(M4_READ_CHECK) tests/cases/m4/%.patch
	rm -rf $(M4_READ_CASES)/$* $(M4_READ_CASES)/$*.log
	mkdir -p $(M4_READ_CASES)/$*
	cp --parents $(M4_ROB) $(M4_READ_CASES)/$*
	patch -s -p1 -d $(M4_READ_CASES)/$* < tests/cases/m4/$*.patch
	$(call bench_fail,$(M4_READ_CASES)/$*.log, \
	  $(SIM_MODELS) $(call m4_case_rtl,$*) $(BENCH_TB) $(M4_READ_CHECK) $(M4_READ_RUN),$($*_reason))

# The early capture without the read check passes the bench, and its log
# must then fail the summary test.
m4-read-unchecked: m4-read-case-capture_first_edge
	$(call bench_pass,$(M4_READ_CASES)/capture_first_edge_unchecked.log, \
	  $(SIM_MODELS) $(call m4_case_rtl,capture_first_edge) $(BENCH_TB) $(M4_READ_RUN))
	$(call expect_failure,$(M4_READ_CASES)/no_summary.log,the read check did not run, \
	  $(call read_check_ran,$(M4_READ_CASES)/capture_first_edge_unchecked.log))
	cat $(M4_READ_CASES)/no_summary.log

# =============================================================================
# Testbench runs
# =============================================================================

# Every run of m4/design.json, with the predictor and recovery latency of
# each, and the clamp run
M4_BENCH_PLUSARGS := $(shell $(PYTHON) -c \
                       'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["bench"]["plusargs"]))')
M4_BENCH_LOGS      = $(BENCH_LOGS)/clamp.log $(foreach test,$(BENCH_TESTS),$(BENCH_LOGS)/latency_$(test).log)

$(LATENCY_RUNS) bench-clamp $(RESET_SWEEPS) late-saturation $(RANDOM_STARTS): \
  $(M4_BUILD)/sources.applied $(M4_READ_CHECK)

.PHONY: m4-bench

m4-bench: bench-latency bench-clamp
	@test -n "$(M4_BENCH_PLUSARGS)" || { echo "$(DESIGN_FILE): no bench runs"; exit 1; }
	@test -z "$(filter-out +test=%,$(M4_BENCH_PLUSARGS))" \
	  || { echo "$(DESIGN_FILE): not a test: $(filter-out +test=%,$(M4_BENCH_PLUSARGS))"; exit 1; }
	@$(foreach log,$(M4_BENCH_LOGS),$(call read_check_ran,$(log)) &&) true
	@grep -H '^read check' $(M4_BENCH_LOGS)
	@echo "m4 bench: $(words $(M4_BENCH_LOGS)) runs passed on the derivative's RTL, each with the read check"

# =============================================================================
# Register bench
# =============================================================================

M4_REGISTER_TESTS  = registers loop
M4_REGISTER_RUNS   = $(addprefix m4-register-run-,$(M4_REGISTER_TESTS))

.PHONY: m4-register-bench $(M4_REGISTER_RUNS)

m4-register-bench: $(M4_REGISTER_RUNS)
	@echo "m4 register bench: $(words $(M4_REGISTER_TESTS)) runs passed on the derivative's RTL"

$(M4_REGISTER_RUNS): SIM_THREADS = 1
$(M4_REGISTER_RUNS): m4-register-run-%: $(M4_BUILD)/sources.applied $(SIM_CELLS) $(M4_READ_CHECK)
	$(call sim_pass,difrx_registers_tb,$(BENCH_LOGS)/registers_$*.log, \
	  $(SIM_MODELS) $(RTL_SOURCES) $(REGISTER_BENCH) $(M4_READ_CHECK) +test=$*,^BENCH PASS$$)
	$(call read_check_ran,$(BENCH_LOGS)/registers_$*.log)

# =============================================================================
# Four-state reset
# =============================================================================

# The RTL run is four-state of tools/sim.mk with the patched bench.
four-state: $(M4_BUILD)/sources.applied

# One thread for each run, so that make -j4 stays on four cores
four-state: SIM_THREADS = 1

# =============================================================================
# ID of release 3.0
# =============================================================================

# Benches that still expect release 3.0's ID, 0xD1F0_0300, must stop the
# derivative on its ID, on the RTL and on the routed netlist.
M4_ID_BENCHES      = $(SIM_BUILD)/id-benches
M4_ID_PATCH        = tests/cases/m4/id_0300.patch
M4_ID_CASES        = $(SIM_BUILD)/id-cases
M4_ID_REASON       = ID reads 0xd1f00500, expected 0xd1f00300 after power-up
M4_FOUR_STATE_ID   = ID reads 0xd1f00500, expected 0xd1f00300 after reset

.PHONY: m4-id-benches m4-id-cases

m4-id-benches: $(M4_BUILD)/sources.applied $(M4_ID_PATCH)
	rm -rf $(M4_ID_BENCHES)
	mkdir -p $(M4_ID_BENCHES)/tests
	cp -r $(M4_SOURCES)/tb $(M4_ID_BENCHES)/
	cp -r $(M4_SOURCES)/tests/bench $(M4_ID_BENCHES)/tests/
	patch -s -p1 -d $(M4_ID_BENCHES) < $(M4_ID_PATCH)

m4-id-cases: SIM_THREADS = 1
m4-id-cases: m4-id-benches $(SIM_CELLS)
	rm -rf $(M4_ID_CASES)
	$(call bench_fail,$(M4_ID_CASES)/bench.log, \
	  $(SIM_MODELS) $(RTL_SOURCES) $(M4_ID_BENCHES)/tb/difrx_tb.sv +test=clamp,$(M4_ID_REASON))
	$(call sim_fail,difrx_registers_tb,$(M4_ID_CASES)/registers.log, \
	  $(SIM_MODELS) $(RTL_SOURCES) $(M4_ID_BENCHES)/tests/bench/difrx_registers_tb.sv +test=registers, \
	  $(M4_ID_REASON))
	$(call sim_fail,four_state_tb,$(M4_ID_CASES)/four_state.log, \
	  $(SIM_MODELS) $(RTL_SOURCES) $(M4_ID_BENCHES)/tb/four_state_tb.sv,$(M4_FOUR_STATE_ID))
	@echo "m4 ID cases: the benches of 0xD1F0_0300 stopped the derivative's RTL three times on its ID"

# =============================================================================
# Four-state reset of the routed netlist
# =============================================================================

# The routed netlist is written with the derivative's final DEF, so the
# whole sign-off builds the layout ahead of this run.
M4_ROUTED_NETLIST ?= $(FLOW_RESULTS)/final.v
M4_NETLIST_LOGS    = $(SIM_BUILD)/four-state-netlist

.PHONY: m4-four-state-netlist

$(M4_ROUTED_NETLIST): $(FINAL_DEF)
	test -f $@

m4-four-state-netlist: SIM_THREADS = 1
m4-four-state-netlist: $(M4_ROUTED_NETLIST) m4-id-benches $(SIM_CELLS)
	rm -rf $(M4_NETLIST_LOGS)
	$(call sim_pass,four_state_tb,$(M4_NETLIST_LOGS)/four_state.log, \
	  -DNETLIST $(SIM_MODELS) $(M4_ROUTED_NETLIST) $(FOUR_STATE_BENCH),no control output or divided clock unknown)
	grep '^four-state' $(M4_NETLIST_LOGS)/four_state.log
	$(call sim_fail,four_state_tb,$(M4_NETLIST_LOGS)/id_0300.log, \
	  -DNETLIST $(SIM_MODELS) $(M4_ROUTED_NETLIST) $(M4_ID_BENCHES)/tb/four_state_tb.sv,$(M4_FOUR_STATE_ID))
	@echo "m4 four-state netlist: clean from reset, and the bench of 0xD1F0_0300 was stopped on the ID"

# =============================================================================
# Model
# =============================================================================

M4_MODEL_LOGS      = $(SIM_BUILD)/model
M4_VECTORS         = $(M4_MODEL_LOGS)/vectors
M4_BLOCK_MODEL     = $(M4_MODEL_LOGS)/block

.PHONY: m4-model-check

# The patched model passes its tests and writes tb/vectors unchanged. The
# patched tests must stop the block's model.
m4-model-check: $(M4_BUILD)/sources.applied
	rm -rf $(M4_MODEL_LOGS)
	mkdir -p $(M4_MODEL_LOGS)
	$(PYTHON) $(M4_SOURCES)/model/test_model.py > $(M4_MODEL_LOGS)/test_model.log 2>&1 \
	  || { grep FAIL $(M4_MODEL_LOGS)/test_model.log; exit 1; }
	tail -1 $(M4_MODEL_LOGS)/test_model.log
	$(PYTHON) $(M4_SOURCES)/model/gen_vectors.py --out $(M4_VECTORS) > $(M4_MODEL_LOGS)/vectors.log 2>&1 \
	  || { tail -5 $(M4_MODEL_LOGS)/vectors.log; exit 1; }
	diff -rq tb/vectors $(M4_VECTORS) || { echo "$(M4_VECTORS): differ from tb/vectors"; exit 1; }
	mkdir -p $(M4_BLOCK_MODEL)
	cp $(M4_SOURCES)/model/*.py $(M4_BLOCK_MODEL)/
	cp model/difrx_model.py $(M4_BLOCK_MODEL)/
	$(call expect_failure,$(M4_MODEL_LOGS)/block_model.log,FAIL  test_register_id, \
	  $(PYTHON) $(M4_BLOCK_MODEL)/test_model.py)
	grep FAIL $(M4_MODEL_LOGS)/block_model.log
	@echo "m4 model check: the model tests passed, the vectors are unchanged and the block's model was stopped"

# =============================================================================
# All
# =============================================================================

.PHONY: m4-sim-checks

# The checks above that need no layout
m4-sim-checks: m4-bench four-state m4-register-bench m4-id-cases m4-model-check m4-read-cases
	@echo "m4 sim checks: every run passed and every bad input was stopped"

endif

# =============================================================================
# Continuous integration
# =============================================================================

.PHONY: m4-ci-function m4-ci

m4-ci-function: m4-sources
	$(SIGNOFF) run signoff/$(DESIGN_NAME)_m4.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/ci-function-m4

# The sign-off run comes first, so that make -j4 keeps to four cores.
m4-ci: m4-ci-function
	$(M4_MAKE) m4-sim-checks
