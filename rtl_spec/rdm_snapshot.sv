module rdm_snapshot (
  input  logic clk,
  input  logic scan_en,
  input  logic snap_req,
  input  logic [63:0] counters,
  output logic snap_ack,
  output logic [63:0] snapshot
);

  // no reset on purpose: a core reset must not drop an acknowledge that the ring still holds
  logic req_sync;
  logic load;
  logic snapshot_clk;

  rdm_sync_noreset u_req_sync (
    .clk (clk),
    .async_in (snap_req),
    .sync_out (req_sync)
  );

  assign load = req_sync && !snap_ack;

  always_ff @(posedge clk) begin
    snap_ack <= req_sync;
  end

  rdm_clock_gate u_snapshot_gate (
    .clk (clk),
    .enable (load),
    .scan_en (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= counters;
  end

endmodule
