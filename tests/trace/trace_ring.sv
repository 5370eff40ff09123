module trace_ring (
  input  logic ring_clk,
  output logic ring_in,
  output logic ring_shift,
  output logic ring_capture,
  output logic ring_update
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RING_BITS = 72;
  localparam int ENABLE = 64;
  localparam int SNAP_REQ = 66;

  initial begin
    ring_in = 0;
    ring_shift = 0;
    ring_capture = 0;
    ring_update = 0;
  end

  task automatic idle(input int edges);
    repeat (edges) begin
      @(negedge ring_clk);
      ring_in = 0;
      ring_shift = 0;
      ring_capture = 0;
      ring_update = 0;
    end
  endtask

  // bit 0 goes in first and ends at bit 0, while the old content leaves on ring_out
  task automatic shift_update(input logic [RING_BITS-1:0] word);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      ring_in = word[i];
      ring_shift = 1;
    end
    @(negedge ring_clk);
    ring_in = 0;
    ring_shift = 0;
    ring_update = 1;
    idle(1);
  endtask

  // request a snapshot, capture it and shift it out
  task automatic snapshot_read();
    logic [RING_BITS-1:0] control;
    control = '0;
    control[ENABLE] = 1;
    control[SNAP_REQ] = 1;
    shift_update(control);
    idle(8);

    @(negedge ring_clk);
    ring_capture = 1;
    idle(1);

    control[SNAP_REQ] = 0;
    shift_update(control);
    idle(4);
  endtask

endmodule
