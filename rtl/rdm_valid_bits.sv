module rdm_valid_bits
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // writes that reach a bank this cycle unless the decoder holds it
  input  logic set_buffered,
  input  logic [8:0] set_buffered_address,
  input  logic set_direct,
  input  logic [8:0] set_direct_address,
  input  logic [BANKS-1:0] bank_busy,

  // new-data token
  input  logic clear,
  input  logic clear_half,

  input  logic [8:0] combine_address,
  output logic combine_valid,
  input  logic [8:0] decoder_address,
  output logic decoder_valid
);

  logic [1:0][LOCAL_COLS-1:0][COL_WORDS-1:0] bits;
  logic [1:0][LOCAL_COLS-1:0][COL_WORDS-1:0] set;

  // every bit has a fixed bank, so the decoder's bank decode gates each bit last
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int col = 0; col < LOCAL_COLS; col++) begin
        for (int word = 0; word < COL_WORDS; word++) begin
          set[half][col][word] = !bank_busy[2 * half + ((col ^ word) & 1)]
            && ((set_buffered && set_buffered_address == {1'(half), 4'(col), 4'(word)})
            || (set_direct && set_direct_address == {1'(half), 4'(col), 4'(word)}));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bits <= '0;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (clear && clear_half == 1'(half)) begin
          bits[half] <= '0;
        end else begin
          bits[half] <= bits[half] | set[half];
        end
      end
    end
  end

  // out-of-range decoder addresses are masked by the caller
  assign combine_valid = bits[combine_address[8]][combine_address[7:4]][combine_address[3:0]];
  assign decoder_valid = bits[decoder_address[8]][decoder_address[7:4]][decoder_address[3:0]];

endmodule
