# Bistort-DQE 2.0 layout constraints

source v2_0/constraints/bistort_dqe_func.sdc

# Scan enable is left free in layout, so that repair sees the shift paths next to
# the functional ones and pads the chains for hold. Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
