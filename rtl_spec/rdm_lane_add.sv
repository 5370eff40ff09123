module rdm_lane_add
  import rdm_pkg::*;
(
  input  logic [SOFT_WIDTH-1:0] old,
  input  logic [LLR_WIDTH-1:0] llr,
  input  logic enable,
  output logic [SOFT_WIDTH-1:0] result,
  output logic clipped
);

  localparam logic [SOFT_WIDTH-1:0] MOST_POSITIVE = {1'b0, {(SOFT_WIDTH - 1){1'b1}}};
  localparam logic [SOFT_WIDTH-1:0] MOST_NEGATIVE = {1'b1, {(SOFT_WIDTH - 1){1'b0}}};

  logic [SOFT_WIDTH:0] sum;
  logic overflow;

  assign sum = {old[SOFT_WIDTH-1], old} + {{(SOFT_WIDTH + 1 - LLR_WIDTH){llr[LLR_WIDTH-1]}}, llr};
  assign overflow = sum[SOFT_WIDTH] ^ sum[SOFT_WIDTH-1];
  assign clipped = enable && overflow;

  always_comb begin
    if (!enable) begin
      result = old;
    end else if (overflow) begin
      result = sum[SOFT_WIDTH] ? MOST_NEGATIVE : MOST_POSITIVE;
    end else begin
      result = sum[SOFT_WIDTH-1:0];
    end
  end

endmodule
