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

$(ECO1_SYNTH_DIR)/synth.v: $(ECO1_SRC)/patched FORCE
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO1_SYNTH_DIR) FLOW_RTL_DIR=$(ECO1_SRC)/rtl synth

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
