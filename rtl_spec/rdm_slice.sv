module rdm_slice
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // broadcast, north pins
  input  logic [BEAT_LANES-1:0] bc_valid,
  input  logic [BEAT_LANES*LLR_WIDTH-1:0] bc_llr,
  input  logic [BEAT_LANES*4-1:0] bc_col,
  input  logic [BEAT_LANES*4-1:0] bc_word,
  input  logic [BEAT_LANES*5-1:0] bc_lane,
  input  logic [BEAT_LANES*3-1:0] bc_stream,
  input  logic bc_beat,
  input  logic bc_first,
  input  logic bc_last,
  input  logic bc_new,
  input  logic bc_half,

  // decoder, south pins
  input  logic dec_req_valid,
  input  logic dec_req_half,
  input  logic [3:0] dec_req_col,
  input  logic [3:0] dec_req_word,
  output logic dec_rd_valid,
  output logic [WORD_BITS-1:0] dec_rd_data,

  output logic sts_done,
  output logic sts_credit,
  output logic sts_saturated,
  output logic sts_range_error,

  input  logic scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SLICE_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SLICE_CHAINS-1:0] scan_out
);

  logic reset_n;

  logic [BEAT_LANES-1:0] bc_valid_q;
  logic [BEAT_LANES*LLR_WIDTH-1:0] bc_llr_q;
  logic [BEAT_LANES*4-1:0] bc_col_q;
  logic [BEAT_LANES*4-1:0] bc_word_q;
  logic [BEAT_LANES*5-1:0] bc_lane_q;
  logic [BEAT_LANES*3-1:0] bc_stream_q;
  logic bc_beat_q;
  logic bc_first_q;
  logic bc_last_q;
  logic bc_new_q;
  logic bc_half_q;

  logic dec_req_valid_q;
  logic dec_req_half_q;
  logic [3:0] dec_req_col_q;
  logic [3:0] dec_req_word_q;

  logic pkt_valid;
  logic pkt_ready;
  logic [1:0] pkt_kind;
  logic pkt_half;
  logic pkt_new;
  logic [3:0] pkt_col;
  logic [3:0] pkt_word;
  logic [WORD_LANES*LLR_WIDTH-1:0] pkt_llr;
  logic [WORD_LANES-1:0] pkt_mask;
  logic credit;

  logic read_valid;
  logic [WORD_BITS-1:0] read_data;
  logic done;
  logic saturated;
  logic range_error;

  // reset pin register, a synchronous reset from here on
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bc_beat_q <= 1'b0;
      dec_req_valid_q <= 1'b0;
    end else begin
      bc_beat_q <= bc_beat;
      dec_req_valid_q <= dec_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    bc_valid_q <= bc_valid;
    bc_llr_q <= bc_llr;
    bc_col_q <= bc_col;
    bc_word_q <= bc_word;
    bc_lane_q <= bc_lane;
    bc_stream_q <= bc_stream;
    bc_first_q <= bc_first;
    bc_last_q <= bc_last;
    bc_new_q <= bc_new;
    bc_half_q <= bc_half;
    dec_req_half_q <= dec_req_half;
    dec_req_col_q <= dec_req_col;
    dec_req_word_q <= dec_req_word;
  end

  rdm_reorder u_reorder (
    .clk (clk),
    .rst_n (reset_n),
    .scan_en (scan_en),
    .bc_valid (bc_valid_q),
    .bc_llr (bc_llr_q),
    .bc_col (bc_col_q),
    .bc_word (bc_word_q),
    .bc_lane (bc_lane_q),
    .bc_stream (bc_stream_q),
    .bc_beat (bc_beat_q),
    .bc_first (bc_first_q),
    .bc_last (bc_last_q),
    .bc_new (bc_new_q),
    .bc_half (bc_half_q),
    .pkt_valid (pkt_valid),
    .pkt_ready (pkt_ready),
    .pkt_kind (pkt_kind),
    .pkt_half (pkt_half),
    .pkt_new (pkt_new),
    .pkt_col (pkt_col),
    .pkt_word (pkt_word),
    .pkt_llr (pkt_llr),
    .pkt_mask (pkt_mask),
    .credit (credit)
  );

  rdm_combine u_combine (
    .clk (clk),
    .rst_n (reset_n),
    .scan_en (scan_en),
    .pkt_valid (pkt_valid),
    .pkt_ready (pkt_ready),
    .pkt_kind (pkt_kind),
    .pkt_half (pkt_half),
    .pkt_new (pkt_new),
    .pkt_col (pkt_col),
    .pkt_word (pkt_word),
    .pkt_llr (pkt_llr),
    .pkt_mask (pkt_mask),
    .dec_req_valid (dec_req_valid_q),
    .dec_req_half (dec_req_half_q),
    .dec_req_col (dec_req_col_q),
    .dec_req_word (dec_req_word_q),
    .dec_rd_valid (read_valid),
    .dec_rd_data (read_data),
    .done (done),
    .saturated (saturated),
    .range_error (range_error)
  );

  // output pin registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dec_rd_valid <= 1'b0;
      sts_done <= 1'b0;
      sts_credit <= 1'b0;
      sts_saturated <= 1'b0;
      sts_range_error <= 1'b0;
    end else begin
      dec_rd_valid <= read_valid;
      sts_done <= done;
      sts_credit <= credit;
      sts_saturated <= saturated;
      sts_range_error <= range_error;
    end
  end

  always_ff @(posedge clk) begin
    dec_rd_data <= read_data;
  end

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
