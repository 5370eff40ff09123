module rdm_tb_ring (
  input  logic ring_clk,
  input  logic ring_out,
  output logic ring_in,
  output logic ring_shift,
  output logic ring_capture,
  output logic ring_update
);

  timeunit 1ns;
  timeprecision 1ps;

  // control bits, as written by the last update
  bit enable = 1;
  bit clear = 0;
  bit snap_req = 0;
  bit shifting = 0;

  initial begin
    ring_in = 0;
    ring_shift = 0;
    ring_capture = 0;
    ring_update = 0;
  end

  task automatic idle(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // optional capture, 72 shifts with bit 0 leaving first, optional update
  task automatic access(input bit capture, input logic [71:0] write_bits, input bit update, output logic [71:0] read_bits);
    @(negedge ring_clk);
    if (capture) begin
      ring_capture = 1;
      @(negedge ring_clk);
      ring_capture = 0;
    end

    shifting = 1;
    for (int i = 0; i < 72; i++) begin
      read_bits[i] = ring_out;
      ring_in = write_bits[i];
      ring_shift = 1;
      @(negedge ring_clk);
    end
    shifting = 0;
    ring_shift = 0;
    ring_in = 0;

    if (update) begin
      ring_update = 1;
      @(negedge ring_clk);
      ring_update = 0;
    end
  endtask

  function automatic logic [71:0] control_bits(input bit new_enable, input bit new_clear, input bit new_snap_req);
    logic [71:0] bits;
    bits = '0;
    bits[64] = new_enable;
    bits[65] = new_clear;
    bits[66] = new_snap_req;
    return bits;
  endfunction

  // capture the status and leave the control bits as they are
  task automatic read_status(output logic [71:0] status);
    access(1, control_bits(enable, clear, snap_req), 0, status);
  endtask

  // capture the status, then write new control bits
  task automatic write_control(input bit new_enable, input bit new_clear, input bit new_snap_req, output logic [71:0] status);
    access(1, control_bits(new_enable, new_clear, new_snap_req), 1, status);
    enable = new_enable;
    clear = new_clear;
    snap_req = new_snap_req;
  endtask

  // what a ring reset does to the control bits
  task automatic forget_control();
    enable = 1;
    clear = 0;
    snap_req = 0;
  endtask

endmodule
