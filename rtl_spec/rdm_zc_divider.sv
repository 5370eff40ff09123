module rdm_zc_divider (
  input  logic clk,
  input  logic start,
  input  logic [14:0] dividend,
  input  logic [8:0] zc,
  output logic [6:0] quotient,
  output logic [8:0] remainder
);

  logic [2:0] count;
  logic [15:0] partial;
  logic [15:0] divisor;
  logic [4:0] quotient_bits;

  logic [16:0] difference_high;
  logic [16:0] difference_low;
  logic [15:0] partial_mid;
  logic [15:0] partial_next;
  logic [15:0] divisor_mid;
  logic bit_high;
  logic bit_low;

  // two restoring steps per cycle
  always_comb begin
    difference_high = {1'b0, partial} - {1'b0, divisor};
    bit_high = !difference_high[16];
    partial_mid = bit_high ? difference_high[15:0] : partial;
    divisor_mid = divisor >> 1;
    difference_low = {1'b0, partial_mid} - {1'b0, divisor_mid};
    bit_low = !difference_low[16];
    partial_next = bit_low ? difference_low[15:0] : partial_mid;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      count <= 3'd4;
      partial <= {1'b0, dividend};
      divisor <= {zc, 7'd0};
      quotient_bits <= '0;
    end else if (count != 3'd0) begin
      count <= count - 3'd1;
      partial <= partial_next;
      divisor <= divisor >> 2;
      quotient_bits <= {quotient_bits[2:0], bit_high, bit_low};
    end
  end

  // result held until the next division ends
  always_ff @(posedge clk) begin
    if (count == 3'd1) begin
      quotient <= {quotient_bits[4:0], bit_high, bit_low};
      remainder <= partial_next[8:0];
    end
  end

endmodule
