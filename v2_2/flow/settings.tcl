# Bistort-DQE 2.2 flow settings, over those of 2.0

# Placement regions
# The next-rate flops add about 640 um2 of synthesized cells to each lane, and at
# 2.0's density of 65% the two lane regions leave the shared corner 1,427 um2 for
# its 2,589. At 70% the lanes stay under the 2.0 layout's routed density.
set region_density 0.70

# Clock tree and repair
# Repair resized one spare flop on its scan link in the first 2.2 layout.
set keep_spare_flops 1
# Hang each SRAM's clock buffer beside its leaf buffer. At the SRAM's pin, 36 um from
# the leaf, it clocked lane 1's first coefficient buffer 25 ps after the flops, which
# left 0.3 ps of hold on its write data at FF.
set sram_buffer_at_leaf 1
# Detailed routing took about 8 ps of hold from the SRAM write-data paths of the
# first 2.2 layouts (8.3 ps after global route, 0.2 ps after detailed routing at FF).
# Endpoints under 5 ps after detailed routing get hold buffers in a repair on the
# routed layout (v2_2/flow/hold_eco.tcl). A margin of 14 ps before the tree instead
# added about 6,000 hold buffers before routing and 2,209 cells after it.
set eco_hold_margin 5
