# Bistort-DQE 2.0 functional mode: the 1.2 GHz speed grade
# Arranged by clock and interface as the 1.0 constraints; only the core clock
# period changes. The coefficient and result budgets stay at 360 and 455 ps, the
# 45% budgets follow the period (375 ps at 833 ps), and the crossings take the
# shorter period, now 833 ps, as their maximum delay.

set_units -time ps -capacitance fF

# Clocks
set clk_period 833
set reg_clk_period 3636
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros ship a single typical view, so they take a 10% derate in place of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_*]

# Scan enable stays low in functional operation, and the shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set reg_clk_at [at_mean_arrival reg_clk]

# Coefficient interface (clk)
set coef_in [get_ports {coef_valid coef_head coef_data[*]}]
set coef_out [get_ports coef_ready]
set_input_delay {*}$clk_at -max 360 $coef_in
set_input_delay {*}$clk_at -min 0 $coef_in
set_output_delay {*}$clk_at -max 360 $coef_out
set_output_delay {*}$clk_at -min 0 $coef_out

# Level and summary interfaces (clk)
set result_in [get_ports {lvl_ready sum_ready}]
set result_out [get_ports {lvl_valid lvl_last lvl_data[*] sum_valid sum_data[*]}]
set_input_delay {*}$clk_at -max 455 $result_in
set_input_delay {*}$clk_at -min 0 $result_in
set_output_delay {*}$clk_at -max 455 $result_out
set_output_delay {*}$clk_at -min 0 $result_out

# Reset and scan ports (clk)
set clk_share [expr {0.45 * $clk_period}]
set core_in [get_ports {rst_n scan_en scan_in[15] scan_in[14] scan_in[13] scan_in[12] scan_in[11] scan_in[10] scan_in[9]
  scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set core_out [get_ports {scan_out[*]}]
set_input_delay {*}$clk_at -max $clk_share $core_in
set_input_delay {*}$clk_at -min 0 $core_in
set_output_delay {*}$clk_at -max $clk_share $core_out
set_output_delay {*}$clk_at -min 0 $core_out

# Register port (reg_clk)
# Chain 0 starts with the reg_clk flops, so its scan input counts from reg_clk.
set reg_clk_share [expr {0.45 * $reg_clk_period}]
set reg_in [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[0]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_at -max $reg_clk_share $reg_in
set_input_delay {*}$reg_clk_at -min 0 $reg_in
set_output_delay {*}$reg_clk_at -max $reg_clk_share $reg_out
set_output_delay {*}$reg_clk_at -min 0 $reg_out

# Crossings between clk and reg_clk
# The clocks are asynchronous and every crossing goes through a synchronizer or a
# handshake-held word, so each path keeps a datapath bound of the shorter period and
# drops only its hold check.
set crossing_bound [expr {min($clk_period, $reg_clk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
