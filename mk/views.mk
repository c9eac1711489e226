# FINAL STAGE, GDS AND HAND-OFF VIEWS
VIEWS_DIR ?= build/views
VIEW_MODES = func shift
VIEW_CORNERS = ss tt ff
VIEW_OPENROAD = VIEWS_DIR=$(VIEWS_DIR) $(FLOW_OPENROAD)
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS_DIR)/erquy_dpe_$(mode)_%.lib))
VIEW_FILES = $(addprefix $(VIEWS_DIR)/erquy_dpe,.gds .lef .v _physical.v .spef $(VIEW_MODES:%=_%.sdc)) $(VIEW_LIBERTY)

.PHONY: final gds views
final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
views: $(VIEW_FILES)

# STAMPS
# The repaired routed database is hashed itself, so this stage follows whatever rule builds it. An ECO's folder has
# its own final stage (mk/eco.mk).
ifneq ($(FLOW_DIR),$(ECO1_FLOW))
$(FLOW_DIR)/final.stamp: $(FLOW_DIR)/swap.odb FORCE
	$(call flow_stamp,$(FLOW_DIR)/swap.odb flow/final.tcl $(FLOW_COMMON) $(FLOW_SDC),)
endif

$(FLOW_DIR)/gds.stamp: $(FLOW_DIR)/final.stamp FORCE
	$(call flow_stamp,flow/gds.py,$<)

$(VIEWS_DIR)/views.stamp: $(FLOW_DIR)/final.stamp FORCE
	$(call flow_stamp,flow/parasitics.tcl flow/abstract.tcl flow/mode_sdc.tcl flow/sdc_reasons.tcl flow/timing_model.tcl flow/timing_model_arcs.py flow/held_enables.tcl $(VIEW_MODES:%=constraints/%.sdc),$<)

# FINAL
# The DEF, both netlists and the SDC are written ahead of the database.
ifneq ($(FLOW_DIR),$(ECO1_FLOW))
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/final.stamp
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/final.log flow/final.tcl

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final_physical.v $(FLOW_DIR)/6_final.sdc: $(FLOW_DIR)/6_final.odb
endif

# GDS
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/gds.stamp | $(FLOW_DIR)/6_final.def
	klayout -b -r flow/gds.py -rd def_file=$(FLOW_DIR)/6_final.def -rd gds_file=$@ 2>&1 | tee $(FLOW_DIR)/gds.log; exit $${PIPESTATUS[0]}

# VIEWS
$(VIEWS_DIR)/erquy_dpe.spef: $(VIEWS_DIR)/views.stamp | $(FLOW_DIR)/6_final.odb
	$(VIEW_OPENROAD) -log $(VIEWS_DIR)/parasitics.log flow/parasitics.tcl

$(VIEWS_DIR)/erquy_dpe.lef: $(VIEWS_DIR)/views.stamp | $(FLOW_DIR)/6_final.odb
	$(VIEW_OPENROAD) -log $(VIEWS_DIR)/abstract.log flow/abstract.tcl

$(VIEWS_DIR)/erquy_dpe_%.sdc: $(VIEWS_DIR)/views.stamp $(VIEWS_DIR)/erquy_dpe.spef
	VIEW_MODE=$* $(VIEW_OPENROAD) -log $(VIEWS_DIR)/$*_sdc.log flow/mode_sdc.tcl

# Each Liberty file is named by mode and corner, as in erquy_dpe_func_ss.lib. The model builder's arcs are moved onto
# the port figures that the same session times with the block's derates.
$(VIEWS_DIR)/erquy_dpe_%.lib: $(VIEWS_DIR)/views.stamp $(VIEWS_DIR)/erquy_dpe.spef
	VIEW_MODE=$(firstword $(subst _, ,$*)) VIEW_CORNER=$(lastword $(subst _, ,$*)) $(VIEW_OPENROAD) -log $(VIEWS_DIR)/$*.log flow/timing_model.tcl
	python3 flow/timing_model_arcs.py $(VIEWS_DIR)/erquy_dpe_$*.model.lib $(VIEWS_DIR)/erquy_dpe_$*.ports.csv $@.partial \
		| tee $(VIEWS_DIR)/$*_arcs.log; exit $${PIPESTATUS[0]}
	mv $@.partial $@

$(VIEWS_DIR)/erquy_dpe.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/erquy_dpe.v: $(FLOW_DIR)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/erquy_dpe_physical.v: $(FLOW_DIR)/6_final_physical.v
	@mkdir -p $(@D)
	cp $< $@

# RING PIN TABLE
# Edge, layer, offset and width of every ring pin of the routed database; it fails where a bit leaves at another
# height or layer than it enters.
RING_PIN_TABLE ?= $(VIEWS_DIR)/erquy_dpe_ring_pins.csv
RING_PIN_SOURCE ?= $(FLOW_DIR)/6_final.odb

.PHONY: ring-pin-table views-trial
ring-pin-table: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(dir $(RING_PIN_TABLE))
	openroad -no_init -no_splash -exit -python flow/ring_pin_table.py $(FLOW_DIR)/6_final.odb $(RING_PIN_TABLE) \
		"$(RING_PIN_SOURCE)"

# INTEGRATION TRIAL
# A small top reads the views as chip integration would and times the block's ports in each mode and corner, once
# from the netlist with its SPEF, re-rooted under the block's instance, and once from the Liberty model, which takes
# the top's clock arrival from the netlist's run. Each run has a session of its own, because with several corners
# loaded the fast view takes the slow corner's delays.
TRIAL_DIR ?= $(BUILD)/views_trial
TRIAL_MODELS = netlist liberty

views-trial: $(addprefix $(VIEWS_DIR)/erquy_dpe,.lef .v .spef) $(VIEW_LIBERTY)
	mkdir -p $(TRIAL_DIR)
	rm -f $(TRIAL_DIR)/*.csv $(TRIAL_DIR)/*_means.tcl
	python3 flow/integration_spef.py $(VIEWS_DIR)/erquy_dpe.spef $(TRIAL_DIR)/erquy_dpe_trial.spef
	@failed=0; \
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do for model in $(TRIAL_MODELS); do \
		run=$${mode}_$${corner}_$$model; \
		VIEWS_DIR=$(VIEWS_DIR) TRIAL_DIR=$(TRIAL_DIR) TRIAL_MODE=$$mode TRIAL_CORNER=$$corner TRIAL_MODEL=$$model \
		FLOW_DIR=$(FLOW_DIR) openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/integration_trial.tcl \
			> $(TRIAL_DIR)/$$run.log 2>&1 || { echo "TRIAL FAIL: $$run, see $(TRIAL_DIR)/$$run.log"; failed=1; }; \
		grep -E '^(TRIAL|top clock)' $(TRIAL_DIR)/$$run.log; \
	done; done; done; \
	python3 flow/integration_compare.py $(TRIAL_DIR) $(VIEWS_DIR) || failed=1; \
	exit $$failed
