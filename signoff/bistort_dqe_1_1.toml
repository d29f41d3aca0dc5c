include = ["signoff/bistort_dqe.limits.toml", "signoff/bistort_dqe.modes.toml", "signoff/bistort_dqe_1_1.faults.toml"]
name = "bistort_dqe_1_1"
design = "eco/design.json"

# overwrite models of the kit's memories, patched to check how the design uses them
# A stuck enable of a macro changes no output, since each word is read once a
# block, so the models' checks are what a run fails on.
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tests/models/fakeram_256x128.v"]

# release 1.1: the RTL patched in the build folder, and the ECO on the 1.0 routed database
# The patched RTL is synthesized only as the reference of the equivalence checks.
[files]
synth = "build/eco/synth/bistort_dqe.v"
def = "build/eco/final/9_final.def"
gds = "build/eco/final/bistort_dqe.gds"

# the ECO adds cells in free sites and moves no cell of the 1.0 layout
[frozen]
start = "build/final/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the 1.0 routed database"

# the ECO's own bounds, from the plan's count of the change (section Change 1.1, ECO)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 0

# committed hand-off views of 1.1, written by make eco and copied by make eco_release_views
[[rebuilt]]
committed = "views/bistort_dqe_1_1.lef"
built = "build/eco/views/bistort_dqe.lef"

[[rebuilt]]
committed = "views/bistort_dqe_1_1_SS.lib"
built = "build/eco/views/bistort_dqe_SS.lib"

[[rebuilt]]
committed = "views/bistort_dqe_1_1_FF.lib"
built = "build/eco/views/bistort_dqe_FF.lib"
