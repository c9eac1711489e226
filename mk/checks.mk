# OWN CHECKS
# Each check writes its figures under $(CHECK_DIR) and fails on a missed limit or on anything that stops it.
CHECK_DIR ?= $(BUILD)/checks
CHECK_CELLS_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_X_RTL ?= rtl
CHECK_SCAN_NETLIST ?= $(FLOW_DIR)/6_final.v
CHECK_POWER_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_POWER_SPEF ?= $(VIEWS_DIR)/erquy_dpe.spef
CHECK_SLEWS_DB ?= $(FLOW_DIR)/6_final.odb
CHECK_SLEWS_SPEF ?= $(VIEWS_DIR)/erquy_dpe.spef
CHECK_MODELS = $(sort $(wildcard tb/models/*.sv))
CHECK_X_SOURCES = $(sort $(wildcard $(CHECK_X_RTL)/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard $(CHECK_X_RTL)/*.sv)))

.PHONY: check-own check-cells check-x check-scan check-power check-slews

# Every check runs even when one before it fails.
check-own:
	@failed=0; \
	for target in check-cells check-x check-scan check-power check-slews; do \
		$(MAKE) --no-print-directory $$target || failed=1; \
	done; \
	exit $$failed

# CELL MIX AND UTILIZATION
check-cells:
	mkdir -p $(CHECK_DIR)
	rm -f $(CHECK_DIR)/cells.figures
	CHECK_DB=$(CHECK_CELLS_DB) CHECK_FIGURES=$(CHECK_DIR)/cells.figures \
		openroad -no_init -no_splash -exit checks/cells.tcl

# FOUR-STATE RESET CHECK
# Icarus cannot run the RTL's concurrent assertions, so they are left out of this build.
check-x: $(BENCH_CELLS)
	mkdir -p $(CHECK_DIR)/xcheck
	rm -f $(CHECK_DIR)/xcheck.figures
	iverilog -g2012 -gno-assertions -o $(CHECK_DIR)/xcheck/xcheck.vvp -s xcheck_tb $(BENCH_CELLS) $(CHECK_MODELS) \
		$(CHECK_X_SOURCES) checks/xcheck_tb.sv > $(CHECK_DIR)/xcheck/build.log 2>&1 \
		|| { grep -i error $(CHECK_DIR)/xcheck/build.log | head -n 20; exit 1; }
	vvp -n $(CHECK_DIR)/xcheck/xcheck.vvp +figures=$(CHECK_DIR)/xcheck.figures > $(CHECK_DIR)/xcheck/run.log 2>&1; \
	status=$$?; \
	cat $(CHECK_DIR)/xcheck/run.log; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(CHECK_DIR)/xcheck/run.log

# SCAN SHIFT
check-scan:
	python3 checks/scan_chains.py $(CHECK_SCAN_NETLIST) --out $(CHECK_DIR)/scan --figures $(CHECK_DIR)/scan.figures \
		--models $(CHECK_MODELS)

# IDLE POWER
# The workload run dumps the engine; its full-load and idle windows give the activity of every register, which the
# typical corner turns into standard-cell power on the database. An empty CHECK_POWER_SPEF estimates the wires from
# placement, for a database before routing.
CHECK_POWER_DIR = $(CHECK_DIR)/power
CHECK_POWER_BINARY = $(CHECK_POWER_DIR)/obj/Vpower_tb

$(CHECK_POWER_BINARY): $(BENCH_RTL) $(BENCH_SOURCES) $(BENCH_CELLS) checks/power_tb.sv
	mkdir -p $(CHECK_POWER_DIR)
	verilator --binary --timing --trace -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 2 \
		--x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module power_tb -Mdir $(CHECK_POWER_DIR)/obj \
		$(BENCH_CELLS) $(BENCH_RTL) $(BENCH_SOURCES) checks/power_tb.sv > $(CHECK_POWER_DIR)/build.log 2>&1 \
		|| { tail -40 $(CHECK_POWER_DIR)/build.log; exit 1; }

check-power: $(CHECK_POWER_BINARY)
	rm -f $(CHECK_DIR)/power.figures $(CHECK_POWER_DIR)/*.activity
	$(CHECK_POWER_BINARY) +test=workload +seed=1 +period_ns=1.0 +dump=$(CHECK_POWER_DIR)/workload.vcd \
		> $(CHECK_POWER_DIR)/run.log 2>&1; \
	status=$$?; \
	[ $$status -eq 0 ] && grep -q '^BENCH PASS' $(CHECK_POWER_DIR)/run.log \
		|| { grep -v '^- ' $(CHECK_POWER_DIR)/run.log | tail -n 20; exit 1; }
	python3 checks/power_activity.py $(CHECK_POWER_DIR)/workload.vcd $(CHECK_POWER_DIR)/run.log \
		--out $(CHECK_POWER_DIR)/
	FLOW_DIR=$(FLOW_DIR) POWER_DB=$(CHECK_POWER_DB) POWER_SPEF=$(CHECK_POWER_SPEF) \
		POWER_ACTIVITY=$(CHECK_POWER_DIR)/ POWER_FIGURES=$(CHECK_DIR)/power.figures \
		openroad -no_init -no_splash -threads 1 -exit -log $(CHECK_POWER_DIR)/power.log checks/idle_power.tcl

# CLOCK-TREE SLEWS
# One session for each corner and mode on the routed database with its extracted parasitics. A session that ends
# without its verdict line fails too.
CHECK_SLEWS_CORNERS = slow typical fast
CHECK_SLEWS_MODES = func shift

check-slews:
	mkdir -p $(CHECK_DIR)/slews
	rm -f $(CHECK_DIR)/slews_*.figures
	@failed=0; \
	for corner in $(CHECK_SLEWS_CORNERS); do \
		for mode in $(CHECK_SLEWS_MODES); do \
			run=$(CHECK_DIR)/slews/$${corner}_$$mode; \
			SLEWS_DB=$(CHECK_SLEWS_DB) SLEWS_SPEF=$(CHECK_SLEWS_SPEF) SLEWS_CORNER=$$corner SLEWS_MODE=$$mode \
			SLEWS_TABLE=$$run.pins SLEWS_FIGURES=$(CHECK_DIR)/slews_$${corner}_$$mode.figures FLOW_DIR=$(FLOW_DIR) \
			openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_slews.tcl > $$run.log 2>&1 || failed=1; \
			grep -E '^(kind|SLEWS)' $$run.log; \
			grep -q '^SLEWS PASS' $$run.log || failed=1; \
			grep -qE '^SLEWS (PASS|FAIL)' $$run.log || { tail -n 5 $$run.log; echo "SLEWS FAIL $$corner $$mode: no verdict (see $$run.log)"; }; \
		done; \
	done; \
	[ $$failed -eq 0 ] && echo "SLEWS PASS: every clock-tree pin within its limit in $(words $(CHECK_SLEWS_CORNERS)) corners and $(words $(CHECK_SLEWS_MODES)) modes" \
		|| echo "SLEWS FAIL: clock-tree slews over their limit or unread, logs in $(CHECK_DIR)/slews"; \
	exit $$failed
