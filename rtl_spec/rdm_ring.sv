module rdm_ring (
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_in,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,
  output logic ring_out,

  // core side, asynchronous
  input  logic snap_ack,
  input  logic core_in_reset,
  input  logic [63:0] snapshot,

  // control bits
  output logic ctrl_enable,
  output logic ctrl_clear,
  output logic ctrl_snap_req
);

  // ENABLE is preset in the shift register too, so an update straight after a ring reset keeps the defaults
  localparam logic [71:0] SHIFT_DEFAULT = 72'h01_0000_0000_0000_0000;

  logic ring_reset_n;
  logic ack_sync;
  logic in_reset_sync;
  logic [71:0] shift;

  rdm_sync_noreset u_reset_sync (
    .clk (ring_clk),
    .async_in (ring_rst_n),
    .sync_out (ring_reset_n)
  );

  rdm_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (ring_clk),
    .rst_n (ring_reset_n),
    .async_in ({core_in_reset, snap_ack}),
    .sync_out ({in_reset_sync, ack_sync})
  );

  // counter bits are taken only while the acknowledge holds the snapshot still
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      shift <= SHIFT_DEFAULT;
      ctrl_enable <= 1'b1;
      ctrl_clear <= 1'b0;
      ctrl_snap_req <= 1'b0;
    end else if (ring_capture) begin
      shift <= {3'b000, in_reset_sync, ack_sync, ctrl_snap_req, ctrl_clear, ctrl_enable,
                ack_sync ? snapshot : 64'h0};
    end else if (ring_shift) begin
      shift <= {ring_in, shift[71:1]};
    end else if (ring_update) begin
      {ctrl_snap_req, ctrl_clear, ctrl_enable} <= shift[66:64];
    end
  end

  assign ring_out = shift[0];

endmodule
