# -----------------------------------------------------------------------------
# bench.mk  Block testbenches at the release 4.0 ID
# -----------------------------------------------------------------------------

# The testbenches in tb/ are locked at release 2.0's ID. The block's runs and
# its sign-off take copies under build/src with tests/bench/tb_id.patch
# applied, and the derivative sets its own copies in m4/bench.mk.
ifeq ($(LEVEL),difrx)

BENCH_COPIES      = build/src
BENCH_COPIED      = $(wildcard tb/*.sv)
BENCH_ID_PATCH    = tests/bench/tb_id.patch
BENCH_APPLIED     = $(BENCH_COPIES)/tb.applied

BENCH_TB          = $(BENCH_COPIES)/tb/difrx_tb.sv
FOUR_STATE_BENCH  = $(BENCH_COPIES)/tb/four_state_tb.sv

.PHONY: bench-sources
bench-sources: $(BENCH_APPLIED)

$(BENCH_APPLIED).sha256: $(BENCH_COPIED) $(BENCH_ID_PATCH)
$(BENCH_APPLIED): $(BENCH_APPLIED).sha256
	rm -rf $(BENCH_COPIES)/tb
	mkdir -p $(BENCH_COPIES)/tb
	cp $(BENCH_COPIED) $(BENCH_COPIES)/tb/
	patch -s -p1 -d $(BENCH_COPIES) < $(BENCH_ID_PATCH)
	touch $@

$(BENCH_TB) $(FOUR_STATE_BENCH): $(BENCH_APPLIED)
	test -f $@

# Runs that read the copies
four-state four-state-cases four-state-netlist $(RESET_SWEEPS) late-saturation $(RANDOM_STARTS) \
$(LATENCY_RUNS) bench-clamp $(BENCH_CASE_RUNS) activity: $(BENCH_APPLIED)

# design.json names the copy as the sign-off bench.
signoff-run ci-function early: $(BENCH_APPLIED)

endif
