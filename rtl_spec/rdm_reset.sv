module rdm_reset (
  input  logic clk,
  input  logic rst_n,
  output logic slice_rst_n,
  output logic top_rst_n,
  output logic core_in_reset
);

  logic rst_sync_n;

  rdm_sync_noreset u_rst_sync (
    .clk (clk),
    .async_in (rst_n),
    .sync_out (rst_sync_n)
  );

  // slice pins register this once more, so the top logic takes the same extra stage
  always_ff @(posedge clk) begin
    slice_rst_n <= rst_sync_n;
    top_rst_n <= slice_rst_n;
    core_in_reset <= !slice_rst_n;
  end

endmodule
