# planted faults of release 2.0

# lane 1's macros back in the south-west corner, where 1.0 had them
[[fault]]
name = "v2_lane1_macros_southwest"
build = "python3 tests/faults/v2_lane1_macros_southwest.py build/v2_0/scan/5_stitch.def"
command = "python3 scripts/check_floorplan.py build/v2_0/scan/5_stitch.def v2_0/flow/settings.tcl --pins-from build/eco/final/9_final.def --regions"
says = "FAIL  macro regions: gen_lane[1].u_lane.u_surv_mem.u_macro"
needs = ["build/v2_0/scan/5_stitch.def", "build/eco/final/9_final.def"]

# a spare cell with an input left floating
[[fault]]
name = "v2_spare_input_floating"
build = "python3 tests/faults/v2_spare_input_floating.py build/v2_0/scan/5_stitch.def"
command = "python3 scripts/check_floorplan.py build/v2_0/scan/5_stitch.def v2_0/flow/settings.tcl --pins-from build/eco/final/9_final.def --regions --spares"
says = "FAIL  spare ties:"
needs = ["build/v2_0/scan/5_stitch.def", "build/eco/final/9_final.def"]

# two-cycle setup exception on template-to-rate paths of one lane
[[fault]]
name = "v2_loop_path_exception"
build = "python3 tests/faults/v2_loop_exception.py"
command = "make -o build/v2_0/route/8_route.odb v2_loop_slack"
says = "exception may apply to a loop path"
needs = ["build/v2_0/route/8_route.odb", "build/v2_0/route/detail/8_route.spef"]

# a plain register on each lane's level link, with the merge's ready passed straight back
[[fault]]
patch = "tests/faults/v2_link_plain_register.patch"
build = "make v2_source"
fails = "bench:run/test=backpressure,verilator+rand+reset+2,verilator+seed+3"
