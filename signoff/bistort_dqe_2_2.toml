include = ["signoff/bistort_dqe_2_0.limits.toml", "signoff/bistort_dqe_2_0.modes.toml", "signoff/bistort_dqe_2_2.faults.toml"]
name = "bistort_dqe_2_2"
design = "v2_2/design.json"

# overwrite models of the kit's memories, patched to check how the design uses them
# These are the 1.1 models of the locked bench.
[[macro]]
name = "fakeram_256x64"
model = ["build/v2_2/src/tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/v2_2/src/tests/models/fakeram_256x128.v"]

# release 2.2: the 2.1 copy of the RTL with the 2.2 patch, synthesized at 833 ps and laid out anew
[files]
synth = "build/v2_2/synth/bistort_dqe.v"
def = "build/v2_2/final/9_final.def"
gds = "build/v2_2/final/bistort_dqe.gds"

# a drop-in for 2.1: the same ports, pins, pin order and outline
[frozen]
start = "build/v2_1/final/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.2 is laid out anew as a drop-in for release 2.1"

# committed hand-off views of 2.2, written by make v2_2_views and copied by make v2_2_release_views
[[rebuilt]]
committed = "views/bistort_dqe_2_2.lef"
built = "build/v2_2/views/bistort_dqe.lef"

[[rebuilt]]
committed = "views/bistort_dqe_2_2_SS.lib"
built = "build/v2_2/views/bistort_dqe_SS.lib"

[[rebuilt]]
committed = "views/bistort_dqe_2_2_FF.lib"
built = "build/v2_2/views/bistort_dqe_FF.lib"
