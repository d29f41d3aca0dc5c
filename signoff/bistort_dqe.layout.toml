# Bistort-DQE layout and modes

[files]
synth = "build/synth/bistort_dqe.v"
def = "build/final/9_final.def"
gds = "build/final/bistort_dqe.gds"

# functional operation, scan enable held low
[[mode]]
name = "func"
sdc = ["constraints/bistort_dqe_func.sdc"]

# scan shift at 100 MHz on both clock ports
[[mode]]
name = "shift"
sdc = ["constraints/bistort_dqe_shift.sdc"]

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
# in both), three points along each M9 strap of the pad's net under its 16 um square, or along the
# nearest such strap where none passes under it (scripts/power_sources.py on the final DEF)
[power]
sources.VDD = [["M9", 35.280, 19.000], ["M9", 35.280, 25.000], ["M9", 35.280, 31.000], ["M9", 62.280, 19.000], ["M9", 62.280, 25.000], ["M9", 62.280, 31.000], ["M9", 116.280, 19.000], ["M9", 116.280, 25.000], ["M9", 116.280, 31.000], ["M9", 170.280, 19.000], ["M9", 170.280, 25.000], ["M9", 170.280, 31.000], ["M9", 35.280, 69.000], ["M9", 35.280, 75.000], ["M9", 35.280, 81.000], ["M9", 62.280, 69.000], ["M9", 62.280, 75.000], ["M9", 62.280, 81.000], ["M9", 116.280, 69.000], ["M9", 116.280, 75.000], ["M9", 116.280, 81.000], ["M9", 170.280, 69.000], ["M9", 170.280, 75.000], ["M9", 170.280, 81.000], ["M9", 35.280, 119.000], ["M9", 35.280, 125.000], ["M9", 35.280, 131.000], ["M9", 62.280, 119.000], ["M9", 62.280, 125.000], ["M9", 62.280, 131.000], ["M9", 35.280, 169.000], ["M9", 35.280, 175.000], ["M9", 35.280, 181.000], ["M9", 62.280, 169.000], ["M9", 62.280, 175.000], ["M9", 62.280, 181.000]]
sources.VSS = [["M9", 59.080, 44.000], ["M9", 59.080, 50.000], ["M9", 59.080, 56.000], ["M9", 113.080, 44.000], ["M9", 113.080, 50.000], ["M9", 113.080, 56.000], ["M9", 140.080, 44.000], ["M9", 140.080, 50.000], ["M9", 140.080, 56.000], ["M9", 194.080, 44.000], ["M9", 194.080, 50.000], ["M9", 194.080, 56.000], ["M9", 59.080, 94.000], ["M9", 59.080, 100.000], ["M9", 59.080, 106.000], ["M9", 113.080, 94.000], ["M9", 113.080, 100.000], ["M9", 113.080, 106.000], ["M9", 140.080, 94.000], ["M9", 140.080, 100.000], ["M9", 140.080, 106.000], ["M9", 194.080, 94.000], ["M9", 194.080, 100.000], ["M9", 194.080, 106.000], ["M9", 59.080, 144.000], ["M9", 59.080, 150.000], ["M9", 59.080, 156.000], ["M9", 113.080, 144.000], ["M9", 113.080, 150.000], ["M9", 113.080, 156.000], ["M9", 59.080, 194.000], ["M9", 59.080, 200.000], ["M9", 59.080, 206.000], ["M9", 113.080, 194.000], ["M9", 113.080, 200.000], ["M9", 113.080, 206.000]]
