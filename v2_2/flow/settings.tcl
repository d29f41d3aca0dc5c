# Bistort-DQE 2.2 flow settings, over those of 2.0

# Placement regions
# The next-rate flops add about 640 um2 of synthesized cells to each lane, and at
# 2.0's density of 65% the two lane regions leave the shared corner 1,427 um2 for
# its 2,589. At 70% the lanes stay under the 2.0 layout's routed density.
set region_density 0.70
