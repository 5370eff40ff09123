# shared by the func, shift and flow modes of icefield_rdm; the mode file sets
# clock_period_ps, scan_input_share and scan_output_share first
source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period $clock_period_ps [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
set inputs [delete_from_list [all_inputs] [get_ports {clk ring_clk}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 2.0 [all_outputs]
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# demapper stream and descriptor
set_input_delay {*}$outside -min 0 [get_ports {llr_valid llr_data* desc_valid desc_bg desc_zc* desc_qm* desc_rv* desc_e* desc_ncb* desc_filler* desc_new desc_half}]
set_input_delay {*}$outside -max [expr {460.0 * $clock_period_ps / 1017.25}] [get_ports {llr_valid llr_data* desc_valid desc_bg desc_zc* desc_qm* desc_rv* desc_e* desc_ncb* desc_filler* desc_new desc_half}]
set_output_delay {*}$outside -min 0 [get_ports {llr_ready desc_ready}]
set_output_delay {*}$outside -max [expr {510.0 * $clock_period_ps / 1017.25}] [get_ports {llr_ready desc_ready}]

# decoder requests, read data and completion
set_input_delay {*}$outside -min 0 [get_ports dec_req_*]
set_input_delay {*}$outside -max [expr {410.0 * $clock_period_ps / 1017.25}] [get_ports dec_req_*]
set_output_delay {*}$outside -min 0 [get_ports {dec_rd_* dec_done_*}]
set_output_delay {*}$outside -max [expr {410.0 * $clock_period_ps / 1017.25}] [get_ports {dec_rd_* dec_done_*}]

# register ring
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring_outside -max 5000 [get_ports {ring_in ring_shift ring_capture ring_update}]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out]
set_output_delay {*}$ring_outside -max 5000 [get_ports ring_out]

# scan, held to the shift budget of 4 ns at 100 MHz; chain 36 is the ring
# chain, whose registers are on ring_clk. The slices' chain ends keep the
# share of the period outside that the mode file sets in scan_output_share:
# 40% in shift, 20% at speed, where scan_out is never read and those ends
# reach the port with no top register, later than the top's registers by the
# tree's advance. The slices' chain inputs take scan_input_share: 40% in
# shift, 20% at speed and in the flow. At 40% a bit reaches its lock-up latch
# after the latch opens at speed, the latch passes the lateness on to the
# slice, and with the latch clocked at the registers' mean that path missed
# by 134.8 ps into slice 4 (fix-top-6); hold repair in the flow likewise
# sees no setup slack at the latch
set core_scan_in [get_ports {scan_in[32] scan_in[33] scan_in[34] scan_in[35]}]
set core_scan_out [get_ports {scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set slice_scan_in [delete_from_list [get_ports scan_in*] [concat $core_scan_in [get_ports {scan_in[36]}]]]
set slice_scan_out [delete_from_list [get_ports scan_out*] [concat $core_scan_out [get_ports {scan_out[36]}]]]
set_input_delay {*}$outside -min 0 [concat [get_ports scan_en] $core_scan_in $slice_scan_in]
set_input_delay {*}$outside -max [expr {0.4 * $clock_period_ps}] [concat [get_ports scan_en] $core_scan_in]
set_input_delay {*}$outside -max [expr {$scan_input_share * $clock_period_ps}] $slice_scan_in
set_output_delay {*}$outside -min 0 [concat $core_scan_out $slice_scan_out]
set_output_delay {*}$outside -max [expr {0.4 * $clock_period_ps}] $core_scan_out
set_output_delay {*}$outside -max [expr {$scan_output_share * $clock_period_ps}] $slice_scan_out
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[36]}]
set_input_delay {*}$ring_outside -max [expr {0.4 * $clock_period_ps}] [get_ports {scan_in[36]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[36]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $clock_period_ps}] [get_ports {scan_out[36]}]

# asynchronous resets, each taken by a two-flop synchronizer in its own domain
set_max_delay [expr {$clock_period_ps}] -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# ring to core: enable, clear and snapshot request enter two-flop synchronizers; one core period bounds the skew between bits
set_max_delay [expr {$clock_period_ps}] -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# core to ring: the acknowledge enters a synchronizer, and the snapshot is held while the acknowledge is high
set_max_delay [expr {$clock_period_ps}] -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
