include = ["signoff/bistort_dqe_2_0.limits.toml", "signoff/bistort_dqe_2_0.modes.toml", "signoff/bistort_dqe_2_1.faults.toml"]
name = "bistort_dqe_2_1"
design = "v2_1/design.json"

# overwrite models of the kit's memories, patched to check how the design uses them
# These are the 1.1 models of the locked bench.
[[macro]]
name = "fakeram_256x64"
model = ["build/v2_1/src/tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/v2_1/src/tests/models/fakeram_256x128.v"]

# release 2.1: the 1.1 copy of the RTL with the 2.1 patch, and the metal-only ECO on the 2.0 layout
# The patched RTL is synthesized only as the reference of the equivalence checks.
[files]
synth = "build/v2_1/synth/bistort_dqe.v"
def = "build/v2_1/final/9_final.def"
gds = "build/v2_1/final/bistort_dqe.gds"

# only metal and via masks change: every 2.0 cell, fill included, stays in its place
[frozen]
start = "build/v2_0/final/9_final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is a metal-only ECO with the spare cells of the 2.0 layout"

# committed hand-off views of 2.1, written by make v2_1_views and copied by make v2_1_release_views
[[rebuilt]]
committed = "views/bistort_dqe_2_1.lef"
built = "build/v2_1/views/bistort_dqe.lef"

[[rebuilt]]
committed = "views/bistort_dqe_2_1_SS.lib"
built = "build/v2_1/views/bistort_dqe_SS.lib"

[[rebuilt]]
committed = "views/bistort_dqe_2_1_FF.lib"
built = "build/v2_1/views/bistort_dqe_FF.lib"
