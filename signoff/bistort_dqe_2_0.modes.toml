# Bistort-DQE modes and crossings of release 2.0
# The crossings and feed points of releases 1.0 and 1.1, with the 2.0 constraints of each mode.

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

# functional operation, scan enable held low
[[mode]]
name = "func"
sdc = ["v2_0/constraints/bistort_dqe_func.sdc"]

# scan shift at 100 MHz on both clock ports
[[mode]]
name = "shift"
sdc = ["v2_0/constraints/bistort_dqe_shift.sdc"]

# sixteen chains stitched by placement after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, and the RTL ties the scan outputs low and leaves the scan inputs unread"

# the one chain that leaves reg_clk for clk passes a low-transparent latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch between the reg_clk flops at the head of chain 0 and its clk flops"

# feed points at the assumed bumps, a VDD and a VSS pad every 50 um each way (VSS half a pitch off
# in both), three points along the M9 strap of the pad's net under its 16 um square
# (scripts/power_sources.py on the final DEF)
[power]
sources.VDD = [["M9", 27.500, 19.000], ["M9", 27.500, 25.000], ["M9", 27.500, 31.000], ["M9", 77.500, 19.000], ["M9", 77.500, 25.000], ["M9", 77.500, 31.000], ["M9", 127.500, 19.000], ["M9", 127.500, 25.000], ["M9", 127.500, 31.000], ["M9", 177.500, 19.000], ["M9", 177.500, 25.000], ["M9", 177.500, 31.000], ["M9", 27.500, 69.000], ["M9", 27.500, 75.000], ["M9", 27.500, 81.000], ["M9", 77.500, 69.000], ["M9", 77.500, 75.000], ["M9", 77.500, 81.000], ["M9", 127.500, 69.000], ["M9", 127.500, 75.000], ["M9", 127.500, 81.000], ["M9", 177.500, 69.000], ["M9", 177.500, 75.000], ["M9", 177.500, 81.000], ["M9", 27.500, 119.000], ["M9", 27.500, 125.000], ["M9", 27.500, 131.000], ["M9", 77.500, 119.000], ["M9", 77.500, 125.000], ["M9", 77.500, 131.000], ["M9", 27.500, 169.000], ["M9", 27.500, 175.000], ["M9", 27.500, 181.000], ["M9", 77.500, 169.000], ["M9", 77.500, 175.000], ["M9", 77.500, 181.000]]
sources.VSS = [["M9", 47.500, 44.000], ["M9", 47.500, 50.000], ["M9", 47.500, 56.000], ["M9", 97.500, 44.000], ["M9", 97.500, 50.000], ["M9", 97.500, 56.000], ["M9", 147.500, 44.000], ["M9", 147.500, 50.000], ["M9", 147.500, 56.000], ["M9", 197.500, 44.000], ["M9", 197.500, 50.000], ["M9", 197.500, 56.000], ["M9", 47.500, 94.000], ["M9", 47.500, 100.000], ["M9", 47.500, 106.000], ["M9", 97.500, 94.000], ["M9", 97.500, 100.000], ["M9", 97.500, 106.000], ["M9", 147.500, 94.000], ["M9", 147.500, 100.000], ["M9", 147.500, 106.000], ["M9", 197.500, 94.000], ["M9", 197.500, 100.000], ["M9", 197.500, 106.000], ["M9", 47.500, 144.000], ["M9", 47.500, 150.000], ["M9", 47.500, 156.000], ["M9", 97.500, 144.000], ["M9", 97.500, 150.000], ["M9", 97.500, 156.000], ["M9", 47.500, 194.000], ["M9", 47.500, 200.000], ["M9", 47.500, 206.000], ["M9", 97.500, 194.000], ["M9", 97.500, 200.000], ["M9", 97.500, 206.000]]
