# -----------------------------------------------------------------------------
# gds.mk  Release 1.2: fill and mask comparison of the ECO's GDS
# -----------------------------------------------------------------------------

ECO_BUILD         ?= build/eco
ECO_DEF           ?= $(ECO_BUILD)/results/eco.def
ECO_UNFILLED_GDS  ?= $(ECO_BUILD)/results/eco_unfilled.gds
ECO_GDS           ?= $(ECO_BUILD)/results/eco.gds
ECO_REPORTS       ?= $(ECO_BUILD)/reports
ECO_LOGS          ?= $(ECO_BUILD)/logs
ECO_FILL_WORK     ?= $(ECO_BUILD)/fill

# Fill is redone on the layers whose wires change and on those that a changed
# clock wire's keep-out reaches, two layers off the clock routes on Metal1 and
# Metal2. Every other layer keeps its released fill. A refilled layer whose
# fill inputs did not change gets the released fill again, shape for shape.
ECO_FILL_LAYERS   ?= Metal1 Metal2 Metal3 Metal4

# Metal and via masks that the ECO must leave as released. Every layer below
# Metal1 and every other layer outside the metal stack is frozen anyway.
ECO_FROZEN_LAYERS ?= Metal5 Via4 TopVia1 TopMetal1 TopVia2 TopMetal2

# =============================================================================
# ECO fill
# =============================================================================

# $(call eco_fill,UNFILLED_GDS,DEF,LAYERS,FILLED_GDS,WORK)
eco_fill = GDS_FILE=$(strip $(1)) DEF_FILE=$(strip $(2)) RELEASED_GDS_FILE=$(RELEASE_GDS) RELEASED_DEF_FILE=$(RELEASE_DEF) FILL_LAYERS="$(strip $(3))" \
           FILLED_GDS_FILE=$(strip $(4)) FILL_WORK=$(strip $(5)) FILL_SCRIPT=flow/fill.py \
           LAYER_PROPERTIES=$(KIT_LAYER_PROPERTIES) klayout -zz -r flow/eco_fill.py

.PHONY: eco-gds eco-gds-compare eco-gds-cases
eco-gds: $(ECO_GDS)

# The list of refilled layers is a prerequisite by its content.
$(ECO_FILL_WORK)/fill_layers.txt: FORCE
	@mkdir -p $(@D)
	@echo $(ECO_FILL_LAYERS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_GDS).sha256: $(ECO_UNFILLED_GDS) $(ECO_DEF) $(RELEASE_GDS) $(RELEASE_DEF) $(ECO_FILL_WORK)/fill_layers.txt \
                   flow/eco_fill.py flow/fill.py
$(ECO_GDS): $(ECO_GDS).sha256
	mkdir -p $(ECO_LOGS)
	$(call eco_fill,$(ECO_UNFILLED_GDS),$(ECO_DEF),$(ECO_FILL_LAYERS),$@,$(ECO_FILL_WORK)) \
	  > $(ECO_LOGS)/eco_fill.log 2>&1 || { tail -20 $(ECO_LOGS)/eco_fill.log; exit 1; }
	grep '^eco fill' $(ECO_LOGS)/eco_fill.log

# =============================================================================
# Mask comparison
# =============================================================================

# The report lists every layer, and the changed masks go one a line into a
# file of their own.
COMPARE_GDS = $(PYTHON) scripts/compare_gds_layers.py --layer-properties $(KIT_LAYER_PROPERTIES)

eco-gds-compare: $(RELEASE_GDS) $(ECO_GDS)
	$(if $(filter $(ECO_FILL_LAYERS),$(ECO_FROZEN_LAYERS)), \
	  echo "refilled layers are frozen: $(filter $(ECO_FILL_LAYERS),$(ECO_FROZEN_LAYERS))"; exit 1)
	mkdir -p $(ECO_REPORTS)
	$(COMPARE_GDS) $(RELEASE_GDS) $(ECO_GDS) --frozen $(ECO_FROZEN_LAYERS) \
	  --changed-layers $(ECO_REPORTS)/gds_changed_layers.txt > $(ECO_REPORTS)/gds_compare.rpt 2>&1; \
	  status=$$?; cat $(ECO_REPORTS)/gds_compare.rpt; exit $$status

# =============================================================================
# Cases
# =============================================================================

# The comparison on the released files and on bad copies of them, and the ECO
# fill on bad inputs. Last, the ECO fill of the released layout itself must
# give the released GDS again on every layer.
ECO_GDS_CASES   = $(ECO_BUILD)/gds-cases
LAYOUT_CHANGE   = $(PYTHON) tests/cases/gds/eco_layout_change.py
RELEASE_FILLERS = Activ.filler Metal1.filler Metal2.filler Metal3.filler Metal4.filler Metal5.filler \
                  TopMetal1.filler
STRAP_GDS       = $(ECO_GDS_CASES)/strap.gds

eco-gds-cases: $(RELEASE_GDS) $(UNFILLED_GDS) $(RELEASE_DEF)
	rm -rf $(ECO_GDS_CASES)
	mkdir -p $(ECO_GDS_CASES)
# Released GDS against itself
	$(COMPARE_GDS) $(RELEASE_GDS) $(RELEASE_GDS) --changed-layers $(ECO_GDS_CASES)/same.txt \
	  > $(ECO_GDS_CASES)/same.log 2>&1 || { tail -8 $(ECO_GDS_CASES)/same.log; exit 1; }
	test -f $(ECO_GDS_CASES)/same.txt && ! test -s $(ECO_GDS_CASES)/same.txt
# Unfilled against filled, the fill layers alone
	$(call expect_failure,$(ECO_GDS_CASES)/fill.log,frozen layer Activ.filler 1/22 differs, \
	  $(COMPARE_GDS) $(UNFILLED_GDS) $(RELEASE_GDS) --changed-layers $(ECO_GDS_CASES)/fill.txt)
	cut -d' ' -f1 $(ECO_GDS_CASES)/fill.txt | tr '\n' ' ' | grep -qx '$(RELEASE_FILLERS) '
# One Activ fill shape moved
	$(LAYOUT_CHANGE) activ-filler-moved $(RELEASE_GDS) $(ECO_GDS_CASES)/activ_filler_moved.gds
	$(call expect_failure,$(ECO_GDS_CASES)/activ_filler_moved.log,frozen layer Activ.filler 1/22 differs, \
	  $(COMPARE_GDS) $(RELEASE_GDS) $(ECO_GDS_CASES)/activ_filler_moved.gds \
	    --changed-layers $(ECO_GDS_CASES)/activ_filler_moved.txt)
	test "$$(cat $(ECO_GDS_CASES)/activ_filler_moved.txt)" = "Activ.filler 1/22"
# Files that can't be compared
	head -c 1000000 $(RELEASE_GDS) > $(ECO_GDS_CASES)/truncated.gds
	$(call expect_failure,$(ECO_GDS_CASES)/truncated.log,can't read, \
	  $(COMPARE_GDS) $(RELEASE_GDS) $(ECO_GDS_CASES)/truncated.gds)
	$(PYTHON) tests/cases/gds/topmetal2_strap.py $(STRAP_GDS)
	$(foreach change,top-renamed dbu-changed two-top-cells, \
	  $(LAYOUT_CHANGE) $(change) $(STRAP_GDS) $(ECO_GDS_CASES)/$(change).gds &&) true
	$(call expect_failure,$(ECO_GDS_CASES)/top_renamed.log,the top cells differ, \
	  $(COMPARE_GDS) $(STRAP_GDS) $(ECO_GDS_CASES)/top-renamed.gds)
	$(call expect_failure,$(ECO_GDS_CASES)/dbu_changed.log,the database units differ, \
	  $(COMPARE_GDS) $(STRAP_GDS) $(ECO_GDS_CASES)/dbu-changed.gds)
	$(call expect_failure,$(ECO_GDS_CASES)/two_top_cells.log,has 2 top cells, \
	  $(COMPARE_GDS) $(STRAP_GDS) $(ECO_GDS_CASES)/two-top-cells.gds)
	$(call expect_failure,$(ECO_GDS_CASES)/unknown_frozen.log,the kit names no layer Metal9, \
	  $(COMPARE_GDS) $(STRAP_GDS) $(STRAP_GDS) --frozen Metal9)
# ECO fill on bad inputs
	$(call expect_failure,$(ECO_GDS_CASES)/fill_missing.log,does not exist, \
	  $(call eco_fill,$(ECO_GDS_CASES)/missing.gds,$(RELEASE_DEF),Metal2, \
	    $(ECO_GDS_CASES)/missing_filled.gds,$(ECO_GDS_CASES)/missing))
	$(call expect_failure,$(ECO_GDS_CASES)/fill_unknown.log,no fill layer Metal9, \
	  $(call eco_fill,$(UNFILLED_GDS),$(RELEASE_DEF),Metal2 Metal9, \
	    $(ECO_GDS_CASES)/unknown_filled.gds,$(ECO_GDS_CASES)/unknown))
	$(call expect_failure,$(ECO_GDS_CASES)/fill_activ.log,Activ lies below Metal1, \
	  $(call eco_fill,$(UNFILLED_GDS),$(RELEASE_DEF),Activ Metal2, \
	    $(ECO_GDS_CASES)/activ_filled.gds,$(ECO_GDS_CASES)/activ))
	$(LAYOUT_CHANGE) wire-on-kept-fill $(RELEASE_GDS) $(ECO_GDS_CASES)/wire_on_kept_fill.gds
	$(call expect_failure,$(ECO_GDS_CASES)/fill_wire.log,Metal5 must be refilled, \
	  $(call eco_fill,$(ECO_GDS_CASES)/wire_on_kept_fill.gds,$(RELEASE_DEF),Metal2, \
	    $(ECO_GDS_CASES)/wire_filled.gds,$(ECO_GDS_CASES)/wire))
# Released layout refilled on Metal2
	$(call eco_fill,$(UNFILLED_GDS),$(RELEASE_DEF),Metal2,$(ECO_GDS_CASES)/refill.gds,$(ECO_GDS_CASES)/refill) \
	  > $(ECO_GDS_CASES)/refill_fill.log 2>&1 || { tail -20 $(ECO_GDS_CASES)/refill_fill.log; exit 1; }
	$(COMPARE_GDS) $(RELEASE_GDS) $(ECO_GDS_CASES)/refill.gds --frozen $(RELEASE_FILLERS) \
	  --changed-layers $(ECO_GDS_CASES)/refill.txt > $(ECO_GDS_CASES)/refill.log 2>&1 \
	  || { tail -8 $(ECO_GDS_CASES)/refill.log; exit 1; }
	test -f $(ECO_GDS_CASES)/refill.txt && ! test -s $(ECO_GDS_CASES)/refill.txt
	@echo "eco gds cases: every bad input was stopped for its own reason, and the refill gave the released GDS"
