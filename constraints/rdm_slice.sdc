# shared by the func, shift and flow modes of rdm_slice; the mode file sets clock_period_ps first
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period $clock_period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation, and the SRAM's typical-only view
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# its setup and hold checks take the same 10%; an early factor below 1 would
# lower the hold requirement, so both are 1.10
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram7_64x256]

# drivers and loads
set inputs [delete_from_list [all_inputs] [get_ports clk]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 2.0 [all_outputs]
set outside [at_mean_arrival clk]

# broadcast from the top: the top's side of the path gets 60% of the period
set_input_delay {*}$outside -min 0 [get_ports {bc_* rst_n}]
set_input_delay {*}$outside -max [expr {0.6 * $clock_period_ps}] [get_ports {bc_* rst_n}]

# status to the top
set_output_delay {*}$outside -min 0 [get_ports sts_*]
set_output_delay {*}$outside -max [expr {0.6 * $clock_period_ps}] [get_ports sts_*]

# decoder port, the top's budgets
set_input_delay {*}$outside -min 0 [get_ports dec_req_*]
set_input_delay {*}$outside -max [expr {410.0 * $clock_period_ps / 1017.25}] [get_ports dec_req_*]
set_output_delay {*}$outside -min 0 [get_ports dec_rd_*]
set_output_delay {*}$outside -max [expr {410.0 * $clock_period_ps / 1017.25}] [get_ports dec_rd_*]

# scan, held to the shift budget of 4 ns at 100 MHz
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max [expr {0.4 * $clock_period_ps}] [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.4 * $clock_period_ps}] [get_ports scan_out*]
