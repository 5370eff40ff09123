module rdm_counters
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clear,

  // events
  input  logic block_done,
  input  logic block_error,
  input  logic [NUM_SLICES-1:0] sts_saturated,
  input  logic [NUM_SLICES-1:0] sts_range_error,

  // counter values
  output logic [15:0] blocks,
  output logic [15:0] rejects,
  output logic [15:0] saturated,
  output logic [15:0] range_errors
);

  logic [NUM_SLICES-1:0] saturated_q;
  logic [NUM_SLICES-1:0] range_q;
  logic [3:0] saturated_sum;
  logic [3:0] range_sum;
  logic [3:0] saturated_sum_q;
  logic [3:0] range_sum_q;
  logic done_q;
  logic error_q;

  always_comb begin
    saturated_sum = '0;
    range_sum = '0;
    for (int n = 0; n < NUM_SLICES; n++) begin
      saturated_sum = saturated_sum + 4'(saturated_q[n]);
      range_sum = range_sum + 4'(range_q[n]);
    end
  end

  function automatic logic [15:0] add_saturate(input logic [15:0] value, input logic [3:0] increment);
    logic [16:0] sum;
    sum = 17'(value) + 17'(increment);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  // status pins and sums are registered before the accumulators
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated_q <= '0;
      range_q <= '0;
      saturated_sum_q <= '0;
      range_sum_q <= '0;
      done_q <= 1'b0;
      error_q <= 1'b0;
    end else begin
      saturated_q <= sts_saturated;
      range_q <= sts_range_error;
      saturated_sum_q <= saturated_sum;
      range_sum_q <= range_sum;
      done_q <= block_done;
      error_q <= block_done && block_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      blocks <= '0;
      rejects <= '0;
      saturated <= '0;
      range_errors <= '0;
    end else begin
      blocks <= add_saturate(blocks, 4'(done_q));
      rejects <= add_saturate(rejects, 4'(error_q));
      saturated <= add_saturate(saturated, saturated_sum_q);
      range_errors <= add_saturate(range_errors, range_sum_q);
    end
  end

endmodule
