include = ["signoff/bistort_dqe.limits.toml", "signoff/bistort_dqe.layout.toml"]
design = "design.json"

# overwrite models of the kit's memories
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]
