# SIGN-OFF
# `make signoff` builds the routed block, its GDS and views, runs the sign-off command whole and then the project's own
# checks, then the same for functional ECO 1 on that block. An own check that misses its target is open, not failed,
# while signoff/pending lists its key (a key without a colon); any other miss fails the target.
SIGNOFF_OUT ?= $(BUILD)/signoff/erquy_dpe
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which the check 'record' compares later runs with.
SIGNOFF_FLAGS ?=
TRUNK_CORNERS = slow typical fast
OWN_CHECKS = trunk power cells xcheck scan slews

.PHONY: signoff signoff-command trunk-report clock-trace own-checks path-excerpt

# TRUNK REPORT
# One session for each corner on the routed database, with the block's extracted parasitics. Each corner also leaves
# a hand-off report of the clock entry, $(CHECK_DIR)/trunk/<corner>.report, for chip integration.
trunk-report: $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/erquy_dpe.spef
	mkdir -p $(CHECK_DIR)/trunk
	@failed=0; \
	for corner in $(TRUNK_CORNERS); do \
		TRUNK_DB=$(FLOW_DIR)/6_final.odb TRUNK_CORNER=$$corner TRUNK_SPEF=$(VIEWS_DIR)/erquy_dpe.spef \
		TRUNK_FIGURES=$(CHECK_DIR)/trunk_$$corner.figures TRUNK_HANDOFF=$(CHECK_DIR)/trunk/$$corner.report FLOW_DIR=$(FLOW_DIR) \
		openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/trunk_report.tcl \
			> $(CHECK_DIR)/trunk/$$corner.log 2>&1 || failed=1; \
		grep -E '^(gate|group|branch|domain|port|TRUNK)' $(CHECK_DIR)/trunk/$$corner.log; \
		grep -q '^TRUNK PASS' $(CHECK_DIR)/trunk/$$corner.log || failed=1; \
	done; \
	exit $$failed

# CLOCK TRACE
# `make clock-trace TRACE_PINS='<pin> ...'` lists every cell from each clock pin back to its clock port on the routed
# database, at TRACE_CORNER (default slow), to read where an early or late register's insertion goes.
TRACE_CORNER ?= slow
clock-trace: $(FLOW_DIR)/6_final.odb $(VIEWS_DIR)/erquy_dpe.spef
	@test -n "$(TRACE_PINS)" || { echo "clock-trace: TRACE_PINS names no pin"; exit 1; }
	TRACE_DB=$(FLOW_DIR)/6_final.odb TRACE_CORNER=$(TRACE_CORNER) TRACE_SPEF=$(VIEWS_DIR)/erquy_dpe.spef \
	TRACE_PINS='$(TRACE_PINS)' FLOW_DIR=$(FLOW_DIR) \
	openroad -no_init -no_splash -threads $(NUM_CORES) -exit flow/clock_trace.tcl

# PATH EXCERPT
# `make path-excerpt EXCERPT=runs/<run>_paths.txt` writes the three worst setup and hold paths of each mode and corner
# from the sign-off command's reports, with their stages, for a run record.
path-excerpt:
	@test -n "$(EXCERPT)" || { echo "path-excerpt: EXCERPT names no file"; exit 1; }
	python3 flow/path_excerpt.py $(SIGNOFF_OUT)/timing $(EXCERPT)

signoff-command: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds
	mkdir -p $(BUILD)/signoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/signoff/erquy_dpe.log; \
	exit $${PIPESTATUS[0]}

# Each own check runs even when one before it fails; the verdict reads signoff/pending.
own-checks: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.gds views
	@mkdir -p $(CHECK_DIR); \
	failed=0; \
	for check in $(OWN_CHECKS); do \
		target=$$( [ $$check = trunk ] && echo trunk-report || echo check-$$( [ $$check = xcheck ] && echo x || echo $$check ) ); \
		if $(MAKE) --no-print-directory $$target; then \
			echo "OWN CHECK PASS: $$check"; \
		elif grep -q "^$$check[[:space:]]" signoff/pending 2>/dev/null; then \
			echo "OWN CHECK OPEN: $$check (signoff/pending)"; \
		else \
			echo "OWN CHECK FAIL: $$check"; \
			failed=1; \
		fi; \
	done; \
	exit $$failed

# The ECO's configuration and own checks follow the base's, on the ECO's database (mk/eco.mk).
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory eco1-signoff-command || status=1; \
	$(MAKE) --no-print-directory eco1-own-checks || status=1; \
	exit $$status
