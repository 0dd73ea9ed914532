# -----------------------------------------------------------------------------
# bench.mk  Simulation checks of the derivative difrx_m4
# -----------------------------------------------------------------------------

# These run in the derivative's own make. The block's make hands each of
# them on, as it does every other m4-TARGET.
M4_SIM_TARGETS = m4-read-cases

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

endif
