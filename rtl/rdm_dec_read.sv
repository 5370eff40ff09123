module rdm_dec_read
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // request after the pin register
  input  logic request_valid,
  input  logic request_half,
  input  logic [3:0] request_col,
  input  logic [3:0] request_word,
  input  logic request_word_valid,

  // bank access in the cycle after the pin register
  output logic access,
  output logic [1:0] access_bank,
  output logic [BANKS-1:0] access_busy,
  output logic [5:0] access_line,
  input  logic [BANKS-1:0][WORD_BITS-1:0] bank_data,

  // to the south pin register
  output logic read_valid,
  output logic [WORD_BITS-1:0] read_data,
  output logic range_error
);

  logic in_range;
  logic fetch_valid;
  logic fetch_keep;
  logic [1:0] fetch_bank;
  logic fetch_range_error;
  logic data_valid;
  logic data_keep;
  logic data_clk;
  logic [WORD_BITS-1:0] data;

  // bank decode, kept shallow because the address mux follows
  assign in_range = (request_col < 4'(LOCAL_COLS)) && (request_word < 4'(COL_WORDS));
  assign access = request_valid && in_range;
  assign access_bank = {request_half, request_col[0] ^ request_word[0]};

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      access_busy[bank] = access && (access_bank == 2'(bank));
    end
  end

  assign access_line = {request_col, 2'b00} + {1'b0, request_col, 1'b0} + {3'b000, request_word[3:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_keep <= 1'b0;
      fetch_range_error <= 1'b0;
      data_valid <= 1'b0;
      data_keep <= 1'b0;
    end else begin
      fetch_valid <= request_valid;
      fetch_keep <= access && request_word_valid;
      fetch_range_error <= request_valid && !in_range;
      data_valid <= fetch_valid;
      data_keep <= fetch_keep;
    end
  end

  always_ff @(posedge clk) begin
    fetch_bank <= access_bank;
  end

  // read register, loaded only for a word that will be shown
  rdm_clock_gate u_data_gate (
    .clk (clk),
    .enable (fetch_keep),
    .scan_en (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data <= bank_data[fetch_bank];
  end

  assign read_valid = data_valid;
  assign read_data = data_keep ? data : '0;
  assign range_error = fetch_range_error;

endmodule
