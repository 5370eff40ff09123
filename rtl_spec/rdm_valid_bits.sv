module rdm_valid_bits
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // writes that reach a bank this cycle
  input  logic set_buffered,
  input  logic [8:0] set_buffered_address,
  input  logic set_direct,
  input  logic [8:0] set_direct_address,

  // new-data token
  input  logic clear,
  input  logic clear_half,

  input  logic [8:0] combine_address,
  output logic combine_valid,
  input  logic [8:0] decoder_address,
  output logic decoder_valid
);

  logic [1:0][LOCAL_COLS-1:0][COL_WORDS-1:0] bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits <= '0;
    end else begin
      if (set_buffered) begin
        bits[set_buffered_address[8]][set_buffered_address[7:4]][set_buffered_address[3:0]] <= 1'b1;
      end
      if (set_direct) begin
        bits[set_direct_address[8]][set_direct_address[7:4]][set_direct_address[3:0]] <= 1'b1;
      end
      if (clear) begin
        bits[clear_half] <= '0;
      end
    end
  end

  // out-of-range decoder addresses are masked by the caller
  assign combine_valid = bits[combine_address[8]][combine_address[7:4]][combine_address[3:0]];
  assign decoder_valid = bits[decoder_address[8]][decoder_address[7:4]][decoder_address[3:0]];

endmodule
