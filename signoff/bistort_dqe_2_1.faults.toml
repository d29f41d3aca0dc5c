# planted faults of release 2.1

# a used spare cell moved by one placement site
[[fault]]
name = "v2_1_spare_moved"
build = "python3 tests/faults/v2_1_spare_moved.py build/v2_1/final/9_final.def"
fails = "frozen:base_layers"

# a buffer added on an ECO net, in the place of a filler
[[fault]]
name = "v2_1_buffer_added"
build = "python3 tests/faults/v2_1_buffer_added.py build/v2_1/final/9_final.def"
fails = "frozen:base_layers"

# the summary's lane bit loaded under sum_take alone, without the core reset's forced gate
[[fault]]
name = "v2_1_lane_without_force"
build = "python3 tests/faults/v2_1_rtl_edit.py lane_without_force && make v2_1_synth"
fails = "equiv"

# a clear that wins over a drop in the same cycle
[[fault]]
name = "v2_1_clear_wins"
build = "python3 tests/faults/v2_1_rtl_edit.py clear_wins"
fails = "bench:run/test=regs,verilator+rand+reset+2,verilator+seed+4"
