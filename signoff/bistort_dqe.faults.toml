# planted faults of the project

# memory models that OR a write into the old word, as the kit's view does
[[fault]]
patch = "tests/faults/sram_256x64_or_write.patch"
fails = "bench:run/test=sram_rewrite,verilator+rand+reset+2,verilator+seed+8"

[[fault]]
patch = "tests/faults/sram_256x128_or_write.patch"
fails = "bench:run/test=sram_rewrite,verilator+rand+reset+2,verilator+seed+8"

# winning group skip with the template of the path that took over its state
[[fault]]
patch = "tests/faults/skip_takes_current_template.patch"
fails = "bench:run/test=directed,verilator+rand+reset+2,verilator+seed+9"

# start and skip clamp at 2^21
# Every ordinary candidate lies within 3 x EMAX of S(n+3, 0), so no clamp above
# that changes a result and no simulation can see this one. The constant check
# holds the RTL's K to the model's and to the bounds.
[[fault]]
name = "clamp_k_2pow21"
patch = "tests/faults/clamp_k_2pow21.patch"
command = "python3 tests/test_clamp_constant.py"
says = "FAIL K above every ordinary candidate"

# coef_ready still open in the first cycle of the core reset
[[fault]]
patch = "tests/faults/coef_ready_open_into_reset.patch"
fails = "bench:run/test=reset_core,verilator+rand+reset+2,verilator+seed+5"

# reset override taken off the clock gates with reset flops behind them
[[fault]]
name = "loop_gate_without_override"
patch = "tests/faults/loop_gate_without_override.patch"
command = "tests/unit/run_lane.sh"
says = "LANE FAIL: idle reset left state valid ff"

[[fault]]
name = "pass_gate_without_override"
patch = "tests/faults/pass_gate_without_override.patch"
command = "tests/unit/run_lane.sh"
says = "LANE FAIL: idle reset left state valid 00, entry valid ff, skip valid ff"

# rate-table write while accepted blocks await their rate loads
[[fault]]
patch = "tests/faults/rate_write_during_load.patch"
fails = "bench:run/test=regs,verilator+rand+reset+2,verilator+seed+4"

# port pin moved off its edge in the stitched DEF
[[fault]]
name = "pin_off_edge"
build = "python3 tests/faults/move_pin_off_edge.py build/scan/5_stitch.def"
command = "python3 scripts/check_floorplan.py build/scan/5_stitch.def flow/settings.tcl"
says = "FAIL  pins:"
needs = ["build/scan/5_stitch.def"]

# scan chain cut in the final netlist
[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/cut_scan_chain.py build/final/bistort_dqe.v"
command = "make scan-shift"
says = "SCAN FAIL"
needs = ["build/final/bistort_dqe.v", "build/scan/chains.rpt"]
