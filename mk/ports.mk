# PORT DEPTH
# Logic gates, inverters and buffers from each input port to the first register it reaches, on the final database.
# The reader of the database aborts on a damaged file, so a run that ends without a verdict line fails here too.
PORT_DEPTH_DB ?= $(FLOW_DIR)/6_final.odb
PORT_DEPTH_RTL ?= $(FLOW_RTL_DIR)/erquy_dpe.sv
PORT_DEPTH_TABLE ?= $(CHECK_DIR)/port_depth.txt

.PHONY: port-depth

port-depth:
	@mkdir -p $(dir $(PORT_DEPTH_TABLE))
	rm -f $(PORT_DEPTH_TABLE)
	@output=$$(openroad -python -no_splash -exit flow/port_depth.py $(PORT_DEPTH_DB) $(PORT_DEPTH_TABLE) \
		--rtl $(PORT_DEPTH_RTL) \
		--command "make port-depth PORT_DEPTH_DB=$(PORT_DEPTH_DB) PORT_DEPTH_TABLE=$(PORT_DEPTH_TABLE)" 2>&1); \
	status=$$?; \
	echo "$$output" | grep -v '^\[WARNING ORD-0039\]'; \
	echo "$$output" | grep -qE '^PORT DEPTH (PASS|FAIL)' \
		|| { echo "PORT DEPTH FAIL: openroad stopped before a verdict on $(PORT_DEPTH_DB)"; status=1; }; \
	exit $$status
