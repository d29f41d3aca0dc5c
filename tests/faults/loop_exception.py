#!/usr/bin/env python3
"""deliberate test bug: gives the template-to-rate paths of lane 1, state 3 a two-cycle setup exception."""

from pathlib import Path

SDC = Path("constraints/bistort_dqe_func.sdc")

# Append the exception
with SDC.open("a") as sdc:
    sdc.write("\nset_multicycle_path 2 -setup -from [get_cells {gen_lane[1].u_lane.u_trellis.template[*][*]*}] "
              "-to [get_cells {gen_lane[1].u_lane.u_trellis.even_edge[3][*]*}]\n")
print(f"loop_exception: appended a multicycle path to {SDC}")
