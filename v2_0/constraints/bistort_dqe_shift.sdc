# Bistort-DQE 2.0 scan shift mode
# The shift mode of 1.0, unchanged: both clock ports at 100 MHz.

set_units -time ps -capacitance fF

# Clocks
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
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

# Scan enable stays high for the whole shift, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set clk_at [at_mean_arrival clk]
set reg_clk_at [at_mean_arrival reg_clk]
set shift_share [expr {0.45 * $shift_period}]

# Ports on clk
set clk_in [get_ports {coef_valid coef_head coef_data[*] lvl_ready sum_ready rst_n scan_en scan_in[15] scan_in[14] scan_in[13]
  scan_in[12] scan_in[11] scan_in[10] scan_in[9] scan_in[8] scan_in[7] scan_in[6] scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}]
set clk_out [get_ports {coef_ready lvl_valid lvl_last lvl_data[*] sum_valid sum_data[*] scan_out[*]}]
set_input_delay {*}$clk_at -max $shift_share $clk_in
set_input_delay {*}$clk_at -min 0 $clk_in
set_output_delay {*}$clk_at -max $shift_share $clk_out
set_output_delay {*}$clk_at -min 0 $clk_out

# Ports on reg_clk
# Chain 0 starts with the reg_clk flops, so its scan input counts from reg_clk.
set reg_in [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[0]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clk_at -max $shift_share $reg_in
set_input_delay {*}$reg_clk_at -min 0 $reg_in
set_output_delay {*}$reg_clk_at -max $shift_share $reg_out
set_output_delay {*}$reg_clk_at -min 0 $reg_out

# Paths between clk and reg_clk
# The tester drives both clock ports in phase from one shift clock, so paths between
# them keep their setup and hold checks. The only such path a scan flop captures is
# chain 0's step through scan_lockup_0 into its first clk flop.

# Hold into the core side of the register crossing
set shift_idle_data [get_pins {u_regs.access_*/D}]
set shift_sync_first [get_pins {u_regs.u_req_sync.meta*/D}]
# The scan enable selects each scan flop's scan input in shift, so the word that the
# register port hands to the core is never captured at D. Its hold check goes, setup
# stays. scripts/check_shift_holds.tcl proves the enable held high at every such flop.
set_false_path -hold -from [get_clocks reg_clk] -to $shift_idle_data
# The request synchronizer's first stage is not a scan flop and samples a level that
# is asynchronous in func, so its hold check goes as well.
set_false_path -hold -from [get_clocks reg_clk] -to $shift_sync_first
