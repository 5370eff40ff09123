# outline follows the slice's abstract: eight slices with 10 um channels,
# and the strip on top
set slice_master rdm_slice
set slice_channel 10.0
set slice_halo 1.0

# the decoder ports' buffers sit in a band of rows under the slices, since
# sign-off wants a buffer at every port; 2.16 um is a whole number of rows
# and of M4 and M5 tracks, so the slices keep their track grid
set port_band 2.16

# top logic strip along the north edge, 2.16 um lower to keep the die at 6:1
set strip_height 52.84

# regions, um from the west edge, by instance name
set centre_width 560.0
set centre_instances {u_desc_queue* u_lane_tags* u_llr_buffer* u_dispatch* u_completion* u_counters* u_reset* slice_rst_n* top_rst_n*}
set ring_width 60.0
# core_clear and core_enable are the second stages of the ring-to-core
# synchronizer and must stay beside the first
set ring_instances {u_ring* u_ctrl_sync* core_* u_snapshot*}

# pins
set pin_centre {llr_* desc_* clk rst_n}
set pin_centre_width 300.0
set pin_west {ring_*}
set pin_north {scan_*}

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# synthesis
set synth_keep_modules {rdm_desc_queue rdm_lane_tags rdm_desc_setup rdm_lane_walker rdm_llr_buffer rdm_dispatch rdm_completion rdm_counters rdm_ring rdm_snapshot}
# black boxes carry no cost, so only the named modules stay
set synth_keep_min_cost 0
set synth_flatten_modules {}

# broadcast trunk, one repeater a slice, in a band above the slice edge;
# each net keeps one row of the band along the die, so that the 486 trunk
# nets spread over the band's height instead of crowding the rows next to
# the slices, where global route overflowed near the centre
set trunk_buffer BUFx6f_ASAP7_75t_R
set trunk_offset 1.5
set trunk_rows 64
set trunk_stage_length 95.0

# port buffers
set port_buffer BUFx4_ASAP7_75t_R

# nets over the slew limit after placement repair: one buffer for each group
# of up to this many loads
set split_buffer BUFx4_ASAP7_75t_R
set split_group 8

# clock tree: the top's registers are clocked this much ahead of the mean of
# the slices' internal registers at the slow corner, ps
set register_clock_advance 200.0

# the status capture registers are clocked later by about this much, ps
set late_registers {u_counters/range_q* u_counters/saturated_q* u_completion/done_q*}
set late_clock_delay 100.0
set late_clock_buffer BUFx4_ASAP7_75t_L

# placement; the timing-driven mode spent over seven minutes in its first
# rebuffering pass on the first slice RTL without finishing, so it is off and
# repair_design follows global placement
set place_timing_driven 0
# the centre logic packed at 0.55 into 240 um of the strip, and global route
# overflowed there, so it spreads over more of its fence
set place_density 0.35

# scan: chain ports by clock, then four chains through each slice
set scan_chains {clk {32 33 34 35} ring_clk {36}}
set scan_slice_chains 4
