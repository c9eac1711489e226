# Functional ECO 1 on release 1.2: TKEEP_ERRORS, and ICRC_ERRORS counting only packets with a good tkeep.
include = ["signoff/erquy_dpe.limits.toml", "signoff/erquy_dpe.common.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# FROZEN
# Release 1.2's final database, as make rebuilds it from its own commit's RTL and scripts.
[frozen]
start = "build/flow/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "pending"
