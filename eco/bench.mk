# -----------------------------------------------------------------------------
# bench.mk  Release 1.2 bench runs and their bad inputs
# -----------------------------------------------------------------------------

ECO_BENCH        = $(ECO_SOURCES)/tb/difrx_tb.sv
ECO_BENCH_LOGS   = $(ECO_BUILD)/bench
ECO_BENCH_CASES  = $(ECO_BUILD)/bench-cases
ECO_BENCH_TESTS := clamp $(patsubst +test=%,%,$(shell $(PYTHON) -c \
                     'import json; print(" ".join(json.load(open("eco/design.json"))["bench"]["plusargs"]))'))
ECO_CASES        = clamp_every_write clamp_not_sticky clamp_low_byte clamp_clear_any_bit \
                   clamp_clear_ignored clamp_core_reset_kept clamp_mac_reset_clears

ECO_BENCH_RUNS   = $(addprefix eco-run-,$(ECO_BENCH_TESTS))

# $(call eco_bench_files,RTL_FILES)
eco_bench_files  = $(SIM_MODELS) $(1) $(ECO_BENCH)

# $(call eco_case,NAME,REASON): the patched RTL with one deliberate bug
define eco_case
	mkdir -p $(ECO_BENCH_CASES)/$(1)
	cp -r $(ECO_SOURCES)/rtl $(ECO_BENCH_CASES)/$(1)/
	patch -s -p1 -d $(ECO_BENCH_CASES)/$(1) < tests/cases/eco/$(1).patch
	$(call sim_fail,difrx_tb,$(ECO_BENCH_CASES)/$(1).log, \
	  $(call eco_bench_files,$(addprefix $(ECO_BENCH_CASES)/$(1)/,$(RTL_SOURCES))) +test=clamp,$(2))
endef

.PHONY: eco-bench $(ECO_BENCH_RUNS) eco-bench-cases eco-model-check

# The clamp checks alone, then every run of the sign-off list
eco-bench: $(ECO_BENCH_RUNS)
	@echo "eco bench: $(words $(ECO_BENCH_TESTS)) runs passed on the patched RTL"

$(ECO_BENCH_RUNS): eco-run-%: $(ECO_BUILD)/sources.applied $(SIM_CELLS)
	$(call sim_pass,difrx_tb,$(ECO_BENCH_LOGS)/$*.log, \
	  $(call eco_bench_files,$(ECO_RTL_SOURCES)) +test=$*,BENCH PASS)

# The released RTL must fail the new ID, the set flag and the changed
# STATUS reads of the coef run. Each bad copy of the patched RTL must fail
# the check that its bug breaks.
eco-bench-cases: $(ECO_BUILD)/sources.applied $(SIM_CELLS) $(addprefix tests/cases/eco/,$(addsuffix .patch,$(ECO_CASES)))
	rm -rf $(ECO_BENCH_CASES)
	$(call sim_fail,difrx_tb,$(ECO_BENCH_CASES)/released_clamp.log, \
	  $(call eco_bench_files,$(RTL_SOURCES)) +test=clamp, \
	  expected 0x00000011 after writing 0x00000000 to DELAY)
	grep -m 1 "expected 0xd1f00101 after power-up" $(ECO_BENCH_CASES)/released_clamp.log \
	  || { echo "$(ECO_BENCH_CASES)/released_clamp.log: the ID passed"; exit 1; }
	$(call sim_fail,difrx_tb,$(ECO_BENCH_CASES)/released_coef.log, \
	  $(call eco_bench_files,$(RTL_SOURCES)) +test=coef, \
	  expected 0x00000012 after the register checks)
	$(call eco_case,clamp_every_write,expected 0x00000001 after writing 0x00000001 to DELAY)
	$(call eco_case,clamp_not_sticky,expected 0x00000011 after an in-range DELAY write that follows)
	$(call eco_case,clamp_low_byte,expected 0x00000011 after writing 0x00000128 to DELAY)
	$(call eco_case,clamp_clear_any_bit,expected 0x00000011 after writing 0xffffffef to STATUS)
	$(call eco_case,clamp_clear_ignored,expected 0x00000001 after writing 0x00000010 to STATUS)
	$(call eco_case,clamp_core_reset_kept,expected 0x00000001 after rst_core_n alone)
	$(call eco_case,clamp_mac_reset_clears,expected 0x00000011 after rst_mac_n alone)
	@echo "eco bench cases: the released RTL and $(words $(ECO_CASES)) bad copies were stopped"

# The patched model passes its own tests and writes the vectors of
# tb/vectors unchanged.
eco-model-check: $(ECO_BUILD)/sources.applied
	$(PYTHON) $(ECO_SOURCES)/model/test_model.py
	rm -rf $(ECO_BUILD)/vectors
	$(PYTHON) $(ECO_SOURCES)/model/gen_vectors.py --out $(ECO_BUILD)/vectors > $(ECO_BUILD)/vectors.log 2>&1 \
	  || { tail -5 $(ECO_BUILD)/vectors.log; exit 1; }
	diff -rq tb/vectors $(ECO_BUILD)/vectors \
	  || { echo "$(ECO_BUILD)/vectors: differ from tb/vectors"; exit 1; }
	@echo "eco model check: the model tests passed and the vectors are unchanged"
