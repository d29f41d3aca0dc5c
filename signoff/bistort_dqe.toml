include = ["signoff/bistort_dqe.limits.toml", "signoff/bistort_dqe.modes.toml", "signoff/bistort_dqe.faults.toml", "signoff/bistort_dqe.faults_reports.toml"]
design = "design.json"

# overwrite models of the kit's memories
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# release 1.0 layout
[files]
synth = "build/synth/bistort_dqe.v"
def = "build/final/9_final.def"
gds = "build/final/bistort_dqe.gds"

# committed hand-off views, written by make views and copied by make release_views
[[rebuilt]]
committed = "views/bistort_dqe.lef"
built = "build/views/bistort_dqe.lef"

[[rebuilt]]
committed = "views/bistort_dqe_SS.lib"
built = "build/views/bistort_dqe_SS.lib"

[[rebuilt]]
committed = "views/bistort_dqe_FF.lib"
built = "build/views/bistort_dqe_FF.lib"
