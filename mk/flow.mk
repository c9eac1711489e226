# PHYSICAL FLOW
NUM_CORES ?= 4
FLOW_DIR ?= build/flow
FLOW_RTL_DIR ?= rtl
FLOW_ORFS = $(abspath $(FLOW_DIR))/orfs
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_SDC = constraints/flow.sdc constraints/environment.sdc constraints/clocks.sdc constraints/scan.sdc
FLOW_COMMON = flow/settings.tcl flow/setup.tcl flow/checks.tcl
FLOW_OPENROAD = FLOW_DIR=$(FLOW_DIR) NUM_CORES=$(NUM_CORES) openroad -no_init -no_splash -threads $(NUM_CORES) -exit

# Each stage's stamp holds the hashes of its own inputs and of the stage before it. The stamp is rewritten only when
# that content changes, so a stage runs again after a real change and not after a touch.
define flow_stamp
	@mkdir -p $(dir $@)
	@{ cat $(2) 2>/dev/null; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

.PHONY: synth floorplan pdn scan place stitch repair cts groute route eco swap check-floorplan FORCE
synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan: $(FLOW_DIR)/scan.odb
place: $(FLOW_DIR)/place.odb
stitch: $(FLOW_DIR)/stitch.odb
repair: $(FLOW_DIR)/repair.odb
cts: $(FLOW_DIR)/cts.odb
groute: $(FLOW_DIR)/groute.odb
route: $(FLOW_DIR)/route.odb
eco: $(FLOW_DIR)/eco.odb
swap: $(FLOW_DIR)/swap.odb

# STAMPS
$(FLOW_DIR)/synth.stamp: FORCE
	$(call flow_stamp,$(sort $(wildcard $(FLOW_RTL_DIR)/*.sv)) flow/config.mk flow/synth.tcl,)

$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/synth.stamp FORCE
	$(call flow_stamp,flow/floorplan.tcl flow/ring_pins.csv $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/floorplan.stamp FORCE
	$(call flow_stamp,flow/pdn.tcl $(FLOW_COMMON),$<)

$(FLOW_DIR)/scan.stamp: $(FLOW_DIR)/pdn.stamp FORCE
	$(call flow_stamp,flow/scan.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/scan.stamp FORCE
	$(call flow_stamp,flow/place.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/stitch.stamp: $(FLOW_DIR)/place.stamp FORCE
	$(call flow_stamp,flow/stitch.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/repair.stamp: $(FLOW_DIR)/stitch.stamp FORCE
	$(call flow_stamp,flow/repair.tcl flow/report.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/cts_built.stamp: $(FLOW_DIR)/repair.stamp FORCE
	$(call flow_stamp,flow/cts.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/cts_tree.stamp: $(FLOW_DIR)/cts_built.stamp FORCE
	$(call flow_stamp,flow/cts_pad.tcl flow/trunk.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/cts_tree.stamp FORCE
	$(call flow_stamp,flow/cts_repair.tcl flow/restitch.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/groute.stamp: $(FLOW_DIR)/cts.stamp FORCE
	$(call flow_stamp,flow/groute.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/groute.stamp FORCE
	$(call flow_stamp,flow/droute.tcl $(FLOW_COMMON) $(FLOW_SDC),$<)

$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/route.stamp FORCE
	$(call flow_stamp,flow/eco.tcl flow/eco_route.tcl flow/v1_guard.tcl flow/v1_cuts.py $(FLOW_COMMON) $(FLOW_SDC),$<)

# The ECO's routed database and its extraction are hashed themselves, as the final stage hashes the swap's.
$(FLOW_DIR)/swap.stamp: $(FLOW_DIR)/eco.odb FORCE
	$(call flow_stamp,$(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco_after.spef flow/eco_swap.tcl $(FLOW_COMMON) $(FLOW_SDC),)

# SYNTHESIS
# The platform sets DONT_USE_CELLS itself, so the list is given on the command line, where it wins. The two kit
# steps share a file without a rule between them, so they run one at a time even under make -j.
$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.stamp
	rm -rf $(FLOW_ORFS)
	TMPDIR=/tmp $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) \
	  FLOW_RTL_DIR=$(abspath $(FLOW_RTL_DIR)) WORK_HOME=$(FLOW_ORFS) NUM_CORES=$(NUM_CORES) \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" do-yosys-canonicalize do-yosys
	cp $(FLOW_ORFS)/results/asap7/erquy_dpe/base/1_2_yosys.v $@

# OPENROAD STAGES
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.stamp | $(FLOW_DIR)/synth.v
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/floorplan.log flow/floorplan.tcl

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.stamp | $(FLOW_DIR)/floorplan.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/pdn.log flow/pdn.tcl

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.stamp | $(FLOW_DIR)/pdn.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/scan.log flow/scan.tcl

$(FLOW_DIR)/place.odb: $(FLOW_DIR)/place.stamp | $(FLOW_DIR)/scan.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/place.log flow/place.tcl

$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/stitch.stamp | $(FLOW_DIR)/place.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/stitch.log flow/stitch.tcl

$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/repair.stamp | $(FLOW_DIR)/stitch.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/repair.log flow/repair.tcl
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/report.log flow/report.tcl || { rm -f $@; exit 1; }

$(FLOW_DIR)/cts_built.odb: $(FLOW_DIR)/cts_built.stamp | $(FLOW_DIR)/repair.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/cts_built.log flow/cts.tcl

$(FLOW_DIR)/cts_tree.odb: $(FLOW_DIR)/cts_tree.stamp | $(FLOW_DIR)/cts_built.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/cts_tree.log flow/cts_pad.tcl

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.stamp | $(FLOW_DIR)/cts_tree.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/cts.log flow/cts_repair.tcl

$(FLOW_DIR)/groute.odb: $(FLOW_DIR)/groute.stamp | $(FLOW_DIR)/cts.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/groute.log flow/groute.tcl

$(FLOW_DIR)/route.odb: $(FLOW_DIR)/route.stamp | $(FLOW_DIR)/groute.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/route.log flow/droute.tcl

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.stamp | $(FLOW_DIR)/route.odb
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/eco.log flow/eco.tcl
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/eco_route.log flow/eco_route.tcl
	openroad -python -no_splash -exit flow/v1_cuts.py $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco_v1_cuts.txt \
	  || { mv $(FLOW_DIR)/eco.odb $(FLOW_DIR)/eco_v1_failed.odb; exit 1; }

$(FLOW_DIR)/swap.odb: $(FLOW_DIR)/swap.stamp
	$(FLOW_OPENROAD) -log $(FLOW_DIR)/swap.log flow/eco_swap.tcl

# CHECKS
check-floorplan: $(FLOW_DIR)/place.odb
	FLOW_DB=$(FLOW_DIR)/place.odb $(FLOW_OPENROAD) flow/check_floorplan.tcl
