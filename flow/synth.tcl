source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE AND FINE SYNTHESIS
# Register arrays become flip-flops word by word before the coarse passes, which would otherwise merge an array's
# words into wider ones and name each flip-flop after the wide word, not after the element and bit that it holds.
synth -flatten -top $::env(DESIGN_NAME) -run :coarse
memory_collect
memory_map
synth -flatten -top $::env(DESIGN_NAME) -run coarse:fine
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json
synth -top $::env(DESIGN_NAME) -run fine: -noabc
chformal -remove
delete t:\$print

# REGISTER NAMES
renames -wire
opt -purge

# FINE-GRAINED CLOCK GATES
# Registers that share an enable get one gate; its test enable is tied low here and moved to scan_en by the scan stage.
clockgate -pos $::env(SYNTH_FINE_GATE) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_GATE_MIN_FLOPS)

# FLOPS AND LOGIC
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
