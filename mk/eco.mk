# FUNCTIONAL ECO 1: TKEEP_ERRORS
# The patch eco/tkeep_errors.patch holds the RTL change and the bench change as one; make applies it to a copy of
# rtl/ and tb/ under $(ECO1_DIR)/src, and rtl/ and tb/ stay as released. The copy's design description is design.json
# with its paths moved to the copy. The ECO's synthesis is the base's, unchanged, on the patched RTL.
ECO1_DIR ?= $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCH = eco/tkeep_errors.patch
ECO1_CONFIG = signoff/erquy_dpe_eco1.toml
ECO1_SYNTH_DIR = $(ECO1_DIR)/synth

.PHONY: eco1-src eco1-synth eco1-function

eco1-src: $(ECO1_SRC)/patched

$(ECO1_DIR)/src.stamp: FORCE
	$(call flow_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) design.json $(ECO1_PATCH),)

$(ECO1_SRC)/patched: $(ECO1_DIR)/src.stamp
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	patch -p1 -s -d $(ECO1_SRC) --no-backup-if-mismatch < $(ECO1_PATCH)
	sed -e 's#"rtl/#"$(ECO1_SRC)/rtl/#' -e 's#"tb/#"$(ECO1_SRC)/tb/#' design.json > $(ECO1_DIR)/design.json
	touch $@

eco1-synth: eco1-src
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO1_SYNTH_DIR) FLOW_RTL_DIR=$(ECO1_SRC)/rtl synth

# The function checks of the ECO's configuration on the patched copy.
eco1-function: eco1-src
	signoff run $(ECO1_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/eco1_function

# ECO STAGES
# From release 1.2's final database: the patch from the two synthesized netlists, the patch applied with its new
# cells legalized among the locked start cells, the changed nets routed, then the final database.
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_VIEWS = $(ECO1_DIR)/views
ECO1_START = $(BUILD)/flow/6_final.odb
ECO1_BASE_SYNTH = $(BUILD)/flow/synth.v
ECO1_PLATFORM = $(FLOW_HOME)/platforms/asap7
ECO1_LEFS = $(foreach vt,L R SL,$(ECO1_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x256 fakeram7_128x64 fakeregfile_64x64,$(ECO1_PLATFORM)/lef/$(macro).lef)
ECO1_LIBERTY = $(sort $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(ECO1_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_*VT_TT_nldm_2*.lib.gz)))
ECO1_OPENROAD = FLOW_DIR=$(ECO1_FLOW) NUM_CORES=$(NUM_CORES) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

.PHONY: eco1 eco1-views eco1-signoff-command eco1-own-checks

eco1: $(ECO1_FLOW)/6_final.odb

# The synthesis runs in a make of its own on the patched copy, where mk/flow.mk's rule builds this file.
ifneq ($(FLOW_DIR),$(ECO1_SYNTH_DIR))
$(ECO1_SYNTH_DIR)/synth.v: $(ECO1_SRC)/patched FORCE
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO1_SYNTH_DIR) FLOW_RTL_DIR=$(ECO1_SRC)/rtl synth
endif

$(ECO1_FLOW)/eco1_patch.stamp: $(ECO1_START) $(ECO1_SYNTH_DIR)/synth.v FORCE
	$(call flow_stamp,$(ECO1_START) $(ECO1_BASE_SYNTH) $(ECO1_SYNTH_DIR)/synth.v flow/eco_cones.py flow/eco_instances.tcl,)

$(ECO1_FLOW)/eco1_place.stamp: $(ECO1_FLOW)/eco1_patch.stamp FORCE
	$(call flow_stamp,flow/eco1.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(ECO1_FLOW)/eco1_route.stamp: $(ECO1_FLOW)/eco1_place.stamp FORCE
	$(call flow_stamp,flow/eco1_route.tcl flow/v1_guard.tcl,$<)

$(ECO1_FLOW)/eco1_patch.tcl: $(ECO1_FLOW)/eco1_patch.stamp
	ECO_INSTANCES_DB=$(ECO1_START) ECO_INSTANCES_LIST=$(ECO1_FLOW)/start_instances.txt \
		openroad -no_init -no_splash -exit flow/eco_instances.tcl > $(ECO1_FLOW)/start_instances.log 2>&1
	python3 flow/eco_cones.py $(ECO1_BASE_SYNTH) $(ECO1_SYNTH_DIR)/synth.v $(ECO1_FLOW)/start_instances.txt $(ECO1_LEFS) \
		--liberty $(ECO1_LIBERTY) --tcl $@.partial --report $(ECO1_FLOW)/eco1_cones.txt
	mv $@.partial $@

$(ECO1_FLOW)/eco1_placed.odb: $(ECO1_FLOW)/eco1_place.stamp | $(ECO1_FLOW)/eco1_patch.tcl
	ECO1_START=$(ECO1_START) ECO1_PATCH=$(ECO1_FLOW)/eco1_patch.tcl ECO1_REPORT=$(ECO1_FLOW)/eco1_changes.txt \
		$(ECO1_OPENROAD) -log $(ECO1_FLOW)/eco1.log flow/eco1.tcl

$(ECO1_FLOW)/eco1_routed.odb: $(ECO1_FLOW)/eco1_route.stamp | $(ECO1_FLOW)/eco1_placed.odb
	ECO1_ROUTE_INPUT=$(ECO1_FLOW)/eco1_placed.odb ECO1_ROUTE_GUIDES=$(ECO1_FLOW)/eco1.guide ECO1_ROUTE_NAME=eco1_routed \
		$(ECO1_OPENROAD) -log $(ECO1_FLOW)/eco1_route.log flow/eco1_route.tcl

# ECO REPAIR AND FINAL
# Setup, slew and hold are repaired on the routed extraction, the repair's nets are routed, and the final database,
# netlists and SDC are written as the base's final stage writes them.
$(ECO1_FLOW)/eco1_repair.stamp: $(ECO1_FLOW)/eco1_route.stamp FORCE
	$(call flow_stamp,flow/eco1_repair.tcl flow/eco1_route.tcl flow/eco1_final.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(ECO1_FLOW)/eco1_repaired.odb: $(ECO1_FLOW)/eco1_repair.stamp | $(ECO1_FLOW)/eco1_routed.odb
	ECO1_REPAIR_INPUT=$(ECO1_FLOW)/eco1_routed.odb ECO1_REPAIR_SPEF=$(ECO1_FLOW)/eco1_routed.spef \
		ECO1_START_LIST=$(ECO1_FLOW)/start_instances.txt $(ECO1_OPENROAD) -log $(ECO1_FLOW)/eco1_repair.log flow/eco1_repair.tcl

$(ECO1_FLOW)/eco1_repair_routed.odb: $(ECO1_FLOW)/eco1_repair.stamp | $(ECO1_FLOW)/eco1_repaired.odb
	ECO1_ROUTE_INPUT=$(ECO1_FLOW)/eco1_repaired.odb ECO1_ROUTE_GUIDES=$(ECO1_FLOW)/eco1_repair.guide \
		ECO1_ROUTE_NAME=eco1_repair_routed $(ECO1_OPENROAD) -log $(ECO1_FLOW)/eco1_repair_route.log flow/eco1_route.tcl
	openroad -python -no_splash -exit flow/v1_cuts.py $(ECO1_FLOW)/eco1_repair_routed.odb $(ECO1_FLOW)/eco1_v1_cuts.txt \
		|| { mv $(ECO1_FLOW)/eco1_repair_routed.odb $(ECO1_FLOW)/eco1_v1_failed.odb; exit 1; }

# The views' rules in mk/views.mk read the final stamp, which this stage writes for the ECO's folder.
$(ECO1_FLOW)/final.stamp: $(ECO1_FLOW)/eco1_repair.stamp FORCE
	$(call flow_stamp,flow/eco1_final.tcl,$<)

$(ECO1_FLOW)/6_final.odb: $(ECO1_FLOW)/final.stamp | $(ECO1_FLOW)/eco1_repair_routed.odb
	ECO1_FINAL_INPUT=$(ECO1_FLOW)/eco1_repair_routed.odb $(ECO1_OPENROAD) -log $(ECO1_FLOW)/final.log flow/eco1_final.tcl

$(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/6_final.v $(ECO1_FLOW)/6_final_physical.v $(ECO1_FLOW)/6_final.sdc: $(ECO1_FLOW)/6_final.odb

# GDS, VIEWS, SIGN-OFF AND OWN CHECKS OF THE ECO
# The base's rules run on the ECO's folders; the four-state check and the power bench take the patched RTL.
ECO1_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) VIEWS_DIR=$(ECO1_VIEWS) CHECK_DIR=$(ECO1_DIR)/checks \
	CHECK_X_RTL=$(ECO1_SRC)/rtl BENCH_RTL="$(sort $(wildcard $(ECO1_SRC)/rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(ECO1_SRC)/rtl/*.sv)))" \
	BENCH_SOURCES="$(addprefix $(ECO1_SRC)/,$(BENCH_SOURCES))"

eco1-views: $(ECO1_FLOW)/6_final.odb
	$(ECO1_MAKE) $(ECO1_FLOW)/6_final.gds views

eco1-signoff-command: eco1-views
	mkdir -p $(BUILD)/signoff
	signoff run $(ECO1_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/erquy_dpe_eco1 2>&1 \
		| tee $(BUILD)/signoff/erquy_dpe_eco1.log; exit $${PIPESTATUS[0]}

eco1-own-checks: eco1-views
	$(ECO1_MAKE) own-checks

# The [frozen] table of the ECO's configuration lists the swept gates by name: `make eco1-frozen` writes it again from
# the ECO stage's list of changes, to be committed with the ECO.
.PHONY: eco1-frozen
eco1-frozen: $(ECO1_FLOW)/eco1_placed.odb
	python3 flow/eco1_frozen.py $(ECO1_FLOW)/eco1_changes.txt signoff/erquy_dpe_eco1.frozen.toml
