# planted faults of the own reports

# SLVT over its 32% cap in the final netlist
[[fault]]
name = "slvt_over_limit"
build = "python3 tests/faults/slvt_over_limit.py"
command = "make -o build/final/bistort_dqe.gds check_vt_mix"
says = "VT MIX FAIL"
needs = ["build/final/bistort_dqe.v"]

# two-cycle setup exception on template-to-rate paths of one lane
[[fault]]
name = "loop_path_exception"
build = "python3 tests/faults/loop_exception.py"
command = "make -o build/route/8_route.odb loop_slack"
says = "exception may apply to a loop path"
needs = ["build/route/8_route.odb", "build/route/detail/8_route.spef"]
