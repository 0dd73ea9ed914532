# -----------------------------------------------------------------------------
# equiv.mk  Equivalence of the flow's netlists with the RTL
# -----------------------------------------------------------------------------

EQCHECK        ?= eqcheck
EQUIV_BUILD    ?= build/equiv
EQUIV_JOB       = tools/equiv.yaml.in
EQUIV_THREADS  ?= 4
EQUIV_WALL_S   ?= 1200
EQUIV_RSS_GB   ?= 8

# The last layout of the flow
EQUIV_DEF      ?= $(PLACED_DEF)
$(if $(EQUIV_DEF),,$(error tools/equiv.mk reads PLACED_DEF, so it is included after the paths))

EQUIV_SYNTH     = $(EQUIV_BUILD)/synth
EQUIV_LAYOUT    = $(EQUIV_BUILD)/layout
EQUIV_CASES     = $(EQUIV_BUILD)/cases

# Ports that the layout's netlist lacks. Once the scan chains are stitched,
# each scan output is driven by the last flop of its chain, where the RTL
# ties it to 0.
EQUIV_REMOVED   = scan_out

# =============================================================================
# Job
# =============================================================================

EQUIV_COMMA     = ,
EQUIV_CLOCKS    = $(shell $(PYTHON) -c 'import json; \
                    print(", ".join(c["port"] for c in json.load(open("$(DESIGN_FILE)"))["clocks"]))')
EQUIV_LIBERTY   = $(subst ' ','$(EQUIV_COMMA) ',$(patsubst %,'%',$(strip $(SLOW_LIB_FILES))))

# $(call equiv_job,FOLDER)
define equiv_job
	mkdir -p $(1)
	sed -e "s|@TOP@|$(DESIGN_NAME)|g" -e "s|@CLOCKS@|$(EQUIV_CLOCKS)|" \
	    -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    -e "s|@WALL_S@|$(EQUIV_WALL_S)|" -e "s|@RSS_GB@|$(EQUIV_RSS_GB)|" \
	    $(EQUIV_JOB) > $(1)/job.yaml
endef

# =============================================================================
# Reference
# =============================================================================

# $(call equiv_reference,FOLDER,REMOVED_PORTS)
define equiv_reference
	mkdir -p $(1)/in
	$(GATESYN) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
	  $(addprefix --remove-port ,$(2)) --threads $(EQUIV_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_SOURCES) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

# =============================================================================
# Check
# =============================================================================

# Verdict, run time and peak memory, from the report
EQUIV_SUMMARY   = import json, sys; report = json.load(open("out/report.json")); \
                  use = report["resources"]; \
                  print("%s: %s, exit %d, %.1f s, %d MB" % (sys.argv[1], report["verdict"], \
                        report["exit_code"], use["wall_s"], use["peak_rss_mb"]))

# eqcheck refuses a path through a symbolic link, and build/ is one, so it
# runs in the folder's physical path with the inputs one folder below.
# $(call equiv_check,FOLDER) leaves the exit status in $$status.
define equiv_check
	rm -rf $(1)/out $(1)/summary.txt
	mkdir -p $(1)/out
	cd -P $(1) || exit 1; \
	$(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	$(PYTHON) -c '$(EQUIV_SUMMARY)' $(1) > summary.txt || echo "$(1): no report, exit $$status" > summary.txt; \
	cat summary.txt; tail -1 run.log | cut -c 1-400
endef

# =============================================================================
# Synthesized netlist
# =============================================================================

$(EQUIV_SYNTH)/in/ref.v.sha256: $(RTL_SOURCES) $(DESIGN_FILE)
$(EQUIV_SYNTH)/in/ref.v: $(EQUIV_SYNTH)/in/ref.v.sha256
	$(call equiv_reference,$(EQUIV_SYNTH),)

$(EQUIV_SYNTH)/in/net.v: $(SYNTH_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# =============================================================================
# Layout netlist
# =============================================================================

$(EQUIV_LAYOUT)/in/ref.v.sha256: $(RTL_SOURCES) $(DESIGN_FILE)
$(EQUIV_LAYOUT)/in/ref.v: $(EQUIV_LAYOUT)/in/ref.v.sha256
	$(call equiv_reference,$(EQUIV_LAYOUT),$(EQUIV_REMOVED))

$(EQUIV_LAYOUT)/in/net.v: export NETLIST_DEF        = $(EQUIV_DEF)
$(EQUIV_LAYOUT)/in/net.v: export NETLIST_OUT        = $(EQUIV_LAYOUT)/in/net.v
$(EQUIV_LAYOUT)/in/net.v: export NETLIST_DROP_PORTS = $(addsuffix *,$(EQUIV_REMOVED))
$(EQUIV_LAYOUT)/in/net.v.sha256: $(EQUIV_DEF) scripts/def_netlist.tcl
$(EQUIV_LAYOUT)/in/net.v: $(EQUIV_LAYOUT)/in/net.v.sha256
	mkdir -p $(@D)
	$(call layout,scripts/def_netlist.tcl,$(EQUIV_LAYOUT)/netlist.log)

# =============================================================================
# Targets
# =============================================================================

$(EQUIV_SYNTH)/job.yaml.sha256 $(EQUIV_LAYOUT)/job.yaml.sha256: $(EQUIV_JOB) $(DESIGN_FILE)
$(EQUIV_SYNTH)/job.yaml $(EQUIV_LAYOUT)/job.yaml: %: %.sha256
	$(call equiv_job,$(@D))

# Only exit status 0 passes, because a real fault can also end as 2 (no
# answer).
$(EQUIV_SYNTH)/pass.sha256 $(EQUIV_LAYOUT)/pass.sha256: %/pass.sha256: %/in/ref.v %/in/net.v %/job.yaml
$(EQUIV_SYNTH)/pass $(EQUIV_LAYOUT)/pass: %/pass: %/pass.sha256
	rm -f $@
	$(call equiv_check,$*); test $$status -eq 0
	touch $@

.PHONY: equiv equiv-synth equiv-layout equiv-cases
equiv-synth: $(EQUIV_SYNTH)/pass
equiv-layout: $(EQUIV_LAYOUT)/pass
equiv: equiv-synth equiv-layout

# One gate of the layout's netlist swapped for its dual must end as exit 1,
# not equivalent.
EQUIV_CHANGED = $(EQUIV_CASES)/changed_gate

equiv-cases: $(EQUIV_LAYOUT)/in/ref.v $(EQUIV_LAYOUT)/in/net.v $(EQUIV_LAYOUT)/job.yaml
	rm -rf $(EQUIV_CHANGED)
	mkdir -p $(EQUIV_CHANGED)/in
	cp $(EQUIV_LAYOUT)/in/ref.v $(EQUIV_LAYOUT)/in/ref.v.boxes $(EQUIV_CHANGED)/in/
	cp $(EQUIV_LAYOUT)/job.yaml $(EQUIV_CHANGED)/
	$(PYTHON) tests/cases/equiv/change_gate.py $(EQUIV_LAYOUT)/in/net.v $(EQUIV_CHANGED)/in/net.v \
	  --register 'u_regs/state[0]$$' --register 'u_regs/reg_ack$$' --register 'u_regs/run$$'
	$(call equiv_check,$(EQUIV_CHANGED)); \
	test $$status -eq 1 || { echo "$(EQUIV_CHANGED): the changed gate was not found"; exit 1; }
	@echo "equivalence cases: the changed gate was found"

# =============================================================================
# Refuted checks
# =============================================================================

# $(call equiv_refuted,FOLDER,OUTPUT): the check in FOLDER ended as not
# equivalent (exit 1, not 2), and a difference lies at an output whose name
# starts with OUTPUT.
EQUIV_REFUTED   = import json, sys; report = json.load(open(sys.argv[1] + "/out/report.json")); \
                  names = [item["golden"] for item in report["comparison"]["differences"]]; \
                  print("%s: exit %d, differences at %s" % (sys.argv[1], report["exit_code"], ", ".join(names))); \
                  sys.exit(0 if report["exit_code"] == 1 and any(name.startswith(sys.argv[2]) for name in names) else 1)

equiv_refuted = $(PYTHON) -c '$(EQUIV_REFUTED)' $(1) $(2)
