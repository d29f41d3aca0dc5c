#!/usr/bin/env python3
"""deliberate test bug: gives the 2.0 template-to-rate paths of lane 0, state 5 a two-cycle setup exception."""

from pathlib import Path

SDC = Path("v2_0/constraints/bistort_dqe_func.sdc")

# Append the exception
with SDC.open("a") as sdc:
    sdc.write("\nset_multicycle_path 2 -setup -from [get_cells {gen_lane[0].u_lane.u_trellis.template[*][*]*}] "
              "-to [get_cells {gen_lane[0].u_lane.u_trellis.even_edge[5][*]* "
              "gen_lane[0].u_lane.u_trellis.odd_edge[5][*]*}]\n")
print(f"v2_loop_exception: appended a multicycle path to {SDC}")
