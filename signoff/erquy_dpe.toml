include = ["signoff/erquy_dpe.limits.toml", "signoff/erquy_dpe.common.toml"]
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"
