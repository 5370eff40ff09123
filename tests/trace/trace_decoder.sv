module trace_decoder (
  input  logic clk,
  input  logic random,
  input  logic half,
  output logic [7:0] dec_req_valid,
  output logic [7:0] dec_req_half,
  output logic [31:0] dec_req_col,
  output logic [31:0] dec_req_word
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [31:0] SEED = 32'h1ce5_0001;

  int walk = 0;
  logic [31:0] state [8];

  initial begin
    dec_req_valid = '1;
    dec_req_half = '0;
    dec_req_col = '0;
    dec_req_word = '0;
    for (int s = 0; s < 8; s++) begin
      state[s] = SEED + 32'(s) * 32'h9e37_79b9;
    end
  end

  // xorshift32, the same sequence in every simulator
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  // every slice requests in every cycle
  always @(negedge clk) begin
    for (int s = 0; s < 8; s++) begin
      dec_req_valid[s] = 1;
      dec_req_half[s] = half;
      if (random) begin
        state[s] = next_state(state[s]);
        // one request in 32 has a column out of range, to keep the range check in the trace
        if (state[s][31:27] == 0) begin
          dec_req_col[4 * s +: 4] = 4'(9 + state[s][7:0] % 7);
          dec_req_word[4 * s +: 4] = state[s][11:8];
        end else begin
          dec_req_col[4 * s +: 4] = 4'(state[s][15:0] % 9);
          dec_req_word[4 * s +: 4] = 4'(state[s][26:16] % 12);
        end
      end else begin
        dec_req_col[4 * s +: 4] = 4'(walk / 12);
        dec_req_word[4 * s +: 4] = 4'(walk % 12);
      end
    end
    walk = walk == 107 ? 0 : walk + 1;
  end

endmodule
