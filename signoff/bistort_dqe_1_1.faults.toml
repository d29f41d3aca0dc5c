# planted faults of the 1.1 change

# a new flop of the ECO left out of its scan chain in the final netlist
[[fault]]
name = "eco_flop_unstitched"
build = "python3 tests/faults/unstitch_eco_flop.py build/eco/final/bistort_dqe.v"
command = "make eco_scan_shift"
says = "SCAN FAIL"
needs = ["build/eco/final/bistort_dqe.v", "build/eco/scan/chains.rpt"]

# the E-1 race: a header let through to a lane turned off a cycle earlier
[[fault]]
patch = "tests/faults/eco_header_ready_to_off_lane.patch"
build = "make eco_source"
fails = "bench:run/test=lane_off,verilator+rand+reset+2,verilator+seed+12"

# the lane_busy count one bit short, which reads 0 with four blocks in the lane
[[fault]]
patch = "tests/faults/eco_busy_count_two_bits.patch"
build = "make eco_source"
fails = "bench:run/test=lane_off,verilator+rand+reset+2,verilator+seed+12"
