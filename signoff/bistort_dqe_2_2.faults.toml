# planted faults of release 2.2

# the register port acknowledges an access repeated after its reset, whose request has fallen
[[fault]]
name = "v2_2_ack_repeated_access"
build = "python3 tests/faults/v2_2_rtl_edit.py ack_repeated_access"
fails = "bench:run/test=reset_reg,verilator+rand+reset+2,verilator+seed+6"

# the next block's rates loaded with the class and lambda of the block that runs
[[fault]]
name = "v2_2_next_rates_of_running_block"
build = "python3 tests/faults/v2_2_rtl_edit.py next_rates_of_running_block"
fails = "bench:run/test=mixed,verilator+rand+reset+2,verilator+seed+2"

# coef_valid's pin moved off its edge in the final DEF
[[fault]]
name = "v2_2_pin_moved"
build = "python3 tests/faults/move_pin_off_edge.py build/v2_2/final/9_final.def"
fails = "frozen:pins"
