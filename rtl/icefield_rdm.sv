module icefield_rdm
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // llr stream
  input  logic llr_valid,
  input  logic [95:0] llr_data,
  output logic llr_ready,

  // descriptor
  input  logic desc_valid,
  input  logic desc_bg,
  input  logic [8:0] desc_zc,
  input  logic [3:0] desc_qm,
  input  logic [1:0] desc_rv,
  input  logic [19:0] desc_e,
  input  logic [14:0] desc_ncb,
  input  logic [13:0] desc_filler,
  input  logic desc_new,
  input  logic desc_half,
  output logic desc_ready,

  // decoder
  input  logic [7:0] dec_req_valid,
  input  logic [7:0] dec_req_half,
  input  logic [31:0] dec_req_col,
  input  logic [31:0] dec_req_word,
  output logic [7:0] dec_rd_valid,
  output logic [2047:0] dec_rd_data,
  output logic dec_done_valid,
  output logic dec_done_half,
  output logic dec_done_error,

  // register ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_out,

  // scan
  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_PORTS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_PORTS-1:0] scan_out
);

  // resets

  logic slice_rst_n;
  logic top_rst_n;
  logic core_in_reset;

  rdm_reset u_reset (
    .clk (clk),
    .rst_n (rst_n),
    .slice_rst_n (slice_rst_n),
    .top_rst_n (top_rst_n),
    .core_in_reset (core_in_reset)
  );

  // ring and crossings

  logic ctrl_enable;
  logic ctrl_clear;
  logic ctrl_snap_req;
  logic core_enable;
  logic core_clear;
  logic snap_ack;
  logic [63:0] snapshot;
  logic [15:0] count_blocks;
  logic [15:0] count_rejects;
  logic [15:0] count_saturated;
  logic [15:0] count_range;

  rdm_ring u_ring (
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in (ring_in),
    .ring_shift (ring_shift),
    .ring_capture (ring_capture),
    .ring_update (ring_update),
    .ring_out (ring_out),
    .snap_ack (snap_ack),
    .core_in_reset (core_in_reset),
    .snapshot (snapshot),
    .ctrl_enable (ctrl_enable),
    .ctrl_clear (ctrl_clear),
    .ctrl_snap_req (ctrl_snap_req)
  );

  rdm_sync #(
    .WIDTH (2)
  ) u_ctrl_sync (
    .clk (clk),
    .rst_n (top_rst_n),
    .async_in ({ctrl_clear, ctrl_enable}),
    .sync_out ({core_clear, core_enable})
  );

  rdm_snapshot u_snapshot (
    .clk (clk),
    .scan_en (scan_en),
    .snap_req (ctrl_snap_req),
    .counters ({count_range, count_saturated, count_rejects, count_blocks}),
    .snap_ack (snap_ack),
    .snapshot (snapshot)
  );

  // descriptor port

  logic queue_valid;
  logic queue_ready;
  logic queue_bg;
  logic [8:0] queue_zc;
  logic [3:0] queue_qm;
  logic [1:0] queue_rv;
  logic [19:0] queue_e;
  logic [14:0] queue_ncb;
  logic [13:0] queue_filler;
  logic queue_new;
  logic queue_half;

  rdm_desc_queue u_desc_queue (
    .clk (clk),
    .rst_n (top_rst_n),
    .enable (core_enable),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_bg (desc_bg),
    .desc_zc (desc_zc),
    .desc_qm (desc_qm),
    .desc_rv (desc_rv),
    .desc_e (desc_e),
    .desc_ncb (desc_ncb),
    .desc_filler (desc_filler),
    .desc_new (desc_new),
    .desc_half (desc_half),
    .out_valid (queue_valid),
    .out_ready (queue_ready),
    .out_bg (queue_bg),
    .out_zc (queue_zc),
    .out_qm (queue_qm),
    .out_rv (queue_rv),
    .out_e (queue_e),
    .out_ncb (queue_ncb),
    .out_filler (queue_filler),
    .out_new (queue_new),
    .out_half (queue_half)
  );

  // descriptor unit and lane walkers

  logic tag_valid;
  logic tag_ready;
  logic tag_first;
  logic tag_last;
  logic tag_reject;
  logic tag_beat;
  logic tag_half;
  logic tag_new;
  logic [15:0] tag_lane_valid;
  logic [111:0] tag_col;
  logic [63:0] tag_word;
  logic [79:0] tag_lane;
  logic [47:0] tag_stream;

  rdm_lane_tags u_lane_tags (
    .clk (clk),
    .rst_n (top_rst_n),
    .desc_valid (queue_valid),
    .desc_ready (queue_ready),
    .desc_bg (queue_bg),
    .desc_zc (queue_zc),
    .desc_qm (queue_qm),
    .desc_rv (queue_rv),
    .desc_e (queue_e),
    .desc_ncb (queue_ncb),
    .desc_filler (queue_filler),
    .desc_new (queue_new),
    .desc_half (queue_half),
    .tag_valid (tag_valid),
    .tag_ready (tag_ready),
    .tag_first (tag_first),
    .tag_last (tag_last),
    .tag_reject (tag_reject),
    .tag_beat (tag_beat),
    .tag_half (tag_half),
    .tag_new (tag_new),
    .tag_lane_valid (tag_lane_valid),
    .tag_col (tag_col),
    .tag_word (tag_word),
    .tag_lane (tag_lane),
    .tag_stream (tag_stream)
  );

  // llr port

  logic buffer_valid;
  logic [95:0] buffer_data;
  logic buffer_pop;
  logic beat_expected;

  rdm_llr_buffer u_llr_buffer (
    .clk (clk),
    .rst_n (top_rst_n),
    .llr_valid (llr_valid),
    .llr_ready (llr_ready),
    .llr_data (llr_data),
    .beat_expected (beat_expected),
    .head_valid (buffer_valid),
    .head_data (buffer_data),
    .pop (buffer_pop)
  );

  // dispatch and broadcast register

  logic [NUM_SLICES-1:0] sts_done;
  logic [NUM_SLICES-1:0] sts_credit;
  logic [NUM_SLICES-1:0] sts_saturated;
  logic [NUM_SLICES-1:0] sts_range_error;
  logic block_start;
  logic block_half;
  logic block_reject;
  logic block_done;
  logic block_error;
  logic [NUM_SLICES*BEAT_LANES-1:0] bc_valid;
  logic [95:0] bc_llr;
  logic [63:0] bc_col;
  logic [63:0] bc_word;
  logic [79:0] bc_lane;
  logic [47:0] bc_stream;
  logic bc_beat;
  logic bc_first;
  logic bc_last;
  logic [NUM_SLICES*SLICE_CHAINS-1:0] slice_scan_in;
  logic bc_new;
  logic bc_half;

  rdm_dispatch u_dispatch (
    .clk (clk),
    .rst_n (top_rst_n),
    .tag_valid (tag_valid),
    .tag_ready (tag_ready),
    .tag_first (tag_first),
    .tag_last (tag_last),
    .tag_reject (tag_reject),
    .tag_beat (tag_beat),
    .tag_half (tag_half),
    .tag_new (tag_new),
    .tag_lane_valid (tag_lane_valid),
    .tag_col (tag_col),
    .tag_word (tag_word),
    .tag_lane (tag_lane),
    .tag_stream (tag_stream),
    .llr_valid (buffer_valid),
    .llr_data (buffer_data),
    .llr_pop (buffer_pop),
    .beat_expected (beat_expected),
    .sts_credit (sts_credit),
    .block_done (block_done),
    .block_start (block_start),
    .block_half (block_half),
    .block_reject (block_reject),
    .bc_valid (bc_valid),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half)
  );

  // completion and counters

  rdm_completion u_completion (
    .clk (clk),
    .rst_n (top_rst_n),
    .block_start (block_start),
    .block_half (block_half),
    .block_reject (block_reject),
    .sts_done (sts_done),
    .block_done (block_done),
    .block_error (block_error),
    .dec_done_valid (dec_done_valid),
    .dec_done_half (dec_done_half),
    .dec_done_error (dec_done_error)
  );

  rdm_counters u_counters (
    .clk (clk),
    .rst_n (top_rst_n),
    .clear (core_clear),
    .block_done (block_done),
    .block_error (block_error),
    .sts_saturated (sts_saturated),
    .sts_range_error (sts_range_error),
    .blocks (count_blocks),
    .rejects (count_rejects),
    .saturated (count_saturated),
    .range_errors (count_range)
  );

  // a lock-up latch on every slice chain's input: the chain enters the slice
  // from a port timed against the top's registers, which the clock tree
  // clocks ahead of the slices' registers, and the latch holds each shifted
  // bit for half a cycle across that skew
  rdm_lockup #(
    .WIDTH (NUM_SLICES * SLICE_CHAINS)
  ) u_scan_lockup (
    .clk (clk),
    .d (scan_in[NUM_SLICES*SLICE_CHAINS-1:0]),
    .q (slice_scan_in)
  );

  // slices

  rdm_slice u_slice0 (
    .clk (clk),
    .rst_n (slice_rst_n),
    .bc_valid (bc_valid[15:0]),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half),
    .dec_req_valid (dec_req_valid[0]),
    .dec_req_half (dec_req_half[0]),
    .dec_req_col (dec_req_col[3:0]),
    .dec_req_word (dec_req_word[3:0]),
    .dec_rd_valid (dec_rd_valid[0]),
    .dec_rd_data (dec_rd_data[255:0]),
    .sts_done (sts_done[0]),
    .sts_credit (sts_credit[0]),
    .sts_saturated (sts_saturated[0]),
    .sts_range_error (sts_range_error[0]),
    .scan_en (scan_en),
    .scan_in (slice_scan_in[3:0]),
    .scan_out (scan_out[3:0])
  );

  rdm_slice u_slice1 (
    .clk (clk),
    .rst_n (slice_rst_n),
    .bc_valid (bc_valid[31:16]),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half),
    .dec_req_valid (dec_req_valid[1]),
    .dec_req_half (dec_req_half[1]),
    .dec_req_col (dec_req_col[7:4]),
    .dec_req_word (dec_req_word[7:4]),
    .dec_rd_valid (dec_rd_valid[1]),
    .dec_rd_data (dec_rd_data[511:256]),
    .sts_done (sts_done[1]),
    .sts_credit (sts_credit[1]),
    .sts_saturated (sts_saturated[1]),
    .sts_range_error (sts_range_error[1]),
    .scan_en (scan_en),
    .scan_in (slice_scan_in[7:4]),
    .scan_out (scan_out[7:4])
  );

  rdm_slice u_slice2 (
    .clk (clk),
    .rst_n (slice_rst_n),
    .bc_valid (bc_valid[47:32]),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half),
    .dec_req_valid (dec_req_valid[2]),
    .dec_req_half (dec_req_half[2]),
    .dec_req_col (dec_req_col[11:8]),
    .dec_req_word (dec_req_word[11:8]),
    .dec_rd_valid (dec_rd_valid[2]),
    .dec_rd_data (dec_rd_data[767:512]),
    .sts_done (sts_done[2]),
    .sts_credit (sts_credit[2]),
    .sts_saturated (sts_saturated[2]),
    .sts_range_error (sts_range_error[2]),
    .scan_en (scan_en),
    .scan_in (slice_scan_in[11:8]),
    .scan_out (scan_out[11:8])
  );

  rdm_slice u_slice3 (
    .clk (clk),
    .rst_n (slice_rst_n),
    .bc_valid (bc_valid[63:48]),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half),
    .dec_req_valid (dec_req_valid[3]),
    .dec_req_half (dec_req_half[3]),
    .dec_req_col (dec_req_col[15:12]),
    .dec_req_word (dec_req_word[15:12]),
    .dec_rd_valid (dec_rd_valid[3]),
    .dec_rd_data (dec_rd_data[1023:768]),
    .sts_done (sts_done[3]),
    .sts_credit (sts_credit[3]),
    .sts_saturated (sts_saturated[3]),
    .sts_range_error (sts_range_error[3]),
    .scan_en (scan_en),
    .scan_in (slice_scan_in[15:12]),
    .scan_out (scan_out[15:12])
  );

  rdm_slice u_slice4 (
    .clk (clk),
    .rst_n (slice_rst_n),
    .bc_valid (bc_valid[79:64]),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half),
    .dec_req_valid (dec_req_valid[4]),
    .dec_req_half (dec_req_half[4]),
    .dec_req_col (dec_req_col[19:16]),
    .dec_req_word (dec_req_word[19:16]),
    .dec_rd_valid (dec_rd_valid[4]),
    .dec_rd_data (dec_rd_data[1279:1024]),
    .sts_done (sts_done[4]),
    .sts_credit (sts_credit[4]),
    .sts_saturated (sts_saturated[4]),
    .sts_range_error (sts_range_error[4]),
    .scan_en (scan_en),
    .scan_in (slice_scan_in[19:16]),
    .scan_out (scan_out[19:16])
  );

  rdm_slice u_slice5 (
    .clk (clk),
    .rst_n (slice_rst_n),
    .bc_valid (bc_valid[95:80]),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half),
    .dec_req_valid (dec_req_valid[5]),
    .dec_req_half (dec_req_half[5]),
    .dec_req_col (dec_req_col[23:20]),
    .dec_req_word (dec_req_word[23:20]),
    .dec_rd_valid (dec_rd_valid[5]),
    .dec_rd_data (dec_rd_data[1535:1280]),
    .sts_done (sts_done[5]),
    .sts_credit (sts_credit[5]),
    .sts_saturated (sts_saturated[5]),
    .sts_range_error (sts_range_error[5]),
    .scan_en (scan_en),
    .scan_in (slice_scan_in[23:20]),
    .scan_out (scan_out[23:20])
  );

  rdm_slice u_slice6 (
    .clk (clk),
    .rst_n (slice_rst_n),
    .bc_valid (bc_valid[111:96]),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half),
    .dec_req_valid (dec_req_valid[6]),
    .dec_req_half (dec_req_half[6]),
    .dec_req_col (dec_req_col[27:24]),
    .dec_req_word (dec_req_word[27:24]),
    .dec_rd_valid (dec_rd_valid[6]),
    .dec_rd_data (dec_rd_data[1791:1536]),
    .sts_done (sts_done[6]),
    .sts_credit (sts_credit[6]),
    .sts_saturated (sts_saturated[6]),
    .sts_range_error (sts_range_error[6]),
    .scan_en (scan_en),
    .scan_in (slice_scan_in[27:24]),
    .scan_out (scan_out[27:24])
  );

  rdm_slice u_slice7 (
    .clk (clk),
    .rst_n (slice_rst_n),
    .bc_valid (bc_valid[127:112]),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half),
    .dec_req_valid (dec_req_valid[7]),
    .dec_req_half (dec_req_half[7]),
    .dec_req_col (dec_req_col[31:28]),
    .dec_req_word (dec_req_word[31:28]),
    .dec_rd_valid (dec_rd_valid[7]),
    .dec_rd_data (dec_rd_data[2047:1792]),
    .sts_done (sts_done[7]),
    .sts_credit (sts_credit[7]),
    .sts_saturated (sts_saturated[7]),
    .sts_range_error (sts_range_error[7]),
    .scan_en (scan_en),
    .scan_in (slice_scan_in[31:28]),
    .scan_out (scan_out[31:28])
  );

  // top chains are stitched by the flow
  assign scan_out[SCAN_PORTS-1:NUM_SLICES*SLICE_CHAINS] = '0;

endmodule
