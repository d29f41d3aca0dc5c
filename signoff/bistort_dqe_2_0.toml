include = ["signoff/bistort_dqe_2_0.limits.toml", "signoff/bistort_dqe_2_0.modes.toml", "signoff/bistort_dqe_2_0.faults.toml"]
name = "bistort_dqe_2_0"
design = "v2_0/design.json"

# overwrite models of the kit's memories, patched to check how the design uses them
# These are the 1.1 models of the locked bench.
[[macro]]
name = "fakeram_256x64"
model = ["build/eco/src/tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["build/eco/src/tests/models/fakeram_256x128.v"]

# release 2.0: the 1.1 copy of the RTL synthesized at 833 ps and laid out anew
[files]
synth = "build/v2_0/synth/bistort_dqe.v"
def = "build/v2_0/final/9_final.def"
gds = "build/v2_0/final/bistort_dqe.gds"

# a drop-in for 1.1: the same ports, pins, pin order and outline
[frozen]
start = "build/eco/final/9_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out anew as a drop-in for release 1.1"

# committed hand-off views of 2.0, written by make v2_views and copied by make v2_release_views
[[rebuilt]]
committed = "views/bistort_dqe_2_0.lef"
built = "build/v2_0/views/bistort_dqe.lef"

[[rebuilt]]
committed = "views/bistort_dqe_2_0_SS.lib"
built = "build/v2_0/views/bistort_dqe_SS.lib"

[[rebuilt]]
committed = "views/bistort_dqe_2_0_FF.lib"
built = "build/v2_0/views/bistort_dqe_FF.lib"
