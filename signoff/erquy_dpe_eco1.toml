# Functional ECO 1 on release 1.2: TKEEP_ERRORS, and ICRC_ERRORS counting only packets with a good tkeep.
include = ["signoff/erquy_dpe.limits.toml", "signoff/erquy_dpe.common.toml", "signoff/erquy_dpe_eco1.frozen.toml"]
design = "build/eco1/design.json"

[files]
synth = "build/eco1/synth/synth.v"
odb = "build/eco1/flow/6_final.odb"
gds = "build/eco1/flow/6_final.gds"

# ECO TARGETS
# Bounds from the patch's synthesized cone (run record of the ECO): the copied cone has 393 gates and 36 registers,
# and the new always-on registers need at most 3 leaf gates of 16 registers; the repair may add as many cells again
# as the cone has gates. The sweep removes exactly the 211 start gates of the old cones, and no start cell moves. A
# start cell may take a larger size in place only on a net that the patch joins, at most one for each of the
# 285 start nets that the cone reuses.
[[goal]]
figure = "cells_added"
max = 825

[[goal]]
figure = "cells_removed"
max = 211

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 285
