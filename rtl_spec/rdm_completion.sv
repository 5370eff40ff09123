module rdm_completion
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // block start, from dispatch
  input  logic block_start,
  input  logic block_half,
  input  logic block_reject,

  // slice status
  input  logic [NUM_SLICES-1:0] sts_done,

  // completion
  output logic block_done,
  output logic block_error,
  output logic dec_done_valid,
  output logic dec_done_half,
  output logic dec_done_error
);

  // dispatch keeps at most two blocks outstanding
  localparam int DEPTH = 2;

  logic [NUM_SLICES-1:0] done_q;
  logic [1:0] done_count [NUM_SLICES];
  logic [1:0] entry [DEPTH];
  logic write_ptr;
  logic read_ptr;
  logic complete;

  always_comb begin
    complete = 1'b1;
    for (int n = 0; n < NUM_SLICES; n++) begin
      if (done_count[n] == '0) begin
        complete = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      entry[write_ptr] <= {block_reject, block_half};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      dec_done_valid <= 1'b0;
      dec_done_half <= 1'b0;
      dec_done_error <= 1'b0;
      for (int n = 0; n < NUM_SLICES; n++) begin
        done_count[n] <= '0;
      end
    end else begin
      done_q <= sts_done;
      write_ptr <= write_ptr ^ block_start;
      read_ptr <= read_ptr ^ complete;
      dec_done_valid <= complete;
      if (complete) begin
        {dec_done_error, dec_done_half} <= entry[read_ptr];
      end
      for (int n = 0; n < NUM_SLICES; n++) begin
        done_count[n] <= done_count[n] + 2'(done_q[n]) - 2'(complete);
      end
    end
  end

  assign block_done = complete;
  assign block_error = entry[read_ptr][1];

endmodule
