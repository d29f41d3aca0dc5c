include = ["signoff/bistort_dqe.limits.toml", "signoff/bistort_dqe.layout.toml", "signoff/bistort_dqe.faults.toml", "signoff/bistort_dqe.faults_reports.toml"]
design = "design.json"

# overwrite models of the kit's memories
[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

# register-port crossing: four-phase handshake through two-flop synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req", "u_regs.cross_ack"]
reason = "request and acknowledge levels of the four-phase register handshake"

# request word, held from before the request rises until the acknowledge is seen
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_write", "u_reg_port.cross_wdata", "u_reg_port.cross_addr"]
to = ["u_regs.access_write", "u_regs.access_wdata", "u_regs.access_addr"]
reason = "taken in the core only after the synchronized request rises, and held by the port until the acknowledge returns"

# read data, held by the core while its acknowledge is high
[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "taken on reg_clk only when the synchronized acknowledge rises, and held by the core until the request falls"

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
