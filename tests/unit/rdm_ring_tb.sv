`timescale 1ps / 1ps

module rdm_ring_tb;
  import rdm_pkg::*;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #509 clk = !clk;
  always #5000 ring_clk = !ring_clk;

  // ring, crossings and core side, wired as in the top

  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic ring_out;
  logic slice_rst_n;
  logic top_rst_n;
  logic core_in_reset;
  logic ctrl_enable;
  logic ctrl_clear;
  logic ctrl_snap_req;
  logic core_enable;
  logic core_clear;
  logic snap_ack;
  logic [63:0] snapshot;
  logic [15:0] count_blocks;
  logic [15:0] count_rejects;
  logic [15:0] count_saturated;
  logic [15:0] count_range;
  logic block_done = 1'b0;
  logic block_error = 1'b0;
  logic [7:0] sts_saturated = '0;
  logic [7:0] sts_range_error = '0;
  logic desc_ready;
  logic queue_valid;

  rdm_reset u_reset (
    .clk (clk),
    .rst_n (rst_n),
    .slice_rst_n (slice_rst_n),
    .top_rst_n (top_rst_n),
    .core_in_reset (core_in_reset)
  );

  rdm_ring u_ring (
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in (ring_in),
    .ring_shift (ring_shift),
    .ring_capture (ring_capture),
    .ring_update (ring_update),
    .ring_out (ring_out),
    .snap_ack (snap_ack),
    .core_in_reset (core_in_reset),
    .snapshot (snapshot),
    .ctrl_enable (ctrl_enable),
    .ctrl_clear (ctrl_clear),
    .ctrl_snap_req (ctrl_snap_req)
  );

  rdm_sync #(
    .WIDTH (2)
  ) u_ctrl_sync (
    .clk (clk),
    .rst_n (top_rst_n),
    .async_in ({ctrl_clear, ctrl_enable}),
    .sync_out ({core_clear, core_enable})
  );

  rdm_snapshot u_snapshot (
    .clk (clk),
    .scan_en (1'b0),
    .snap_req (ctrl_snap_req),
    .counters ({count_range, count_saturated, count_rejects, count_blocks}),
    .snap_ack (snap_ack),
    .snapshot (snapshot)
  );

  rdm_counters u_counters (
    .clk (clk),
    .rst_n (top_rst_n),
    .clear (core_clear),
    .block_done (block_done),
    .block_error (block_error),
    .sts_saturated (sts_saturated),
    .sts_range_error (sts_range_error),
    .blocks (count_blocks),
    .rejects (count_rejects),
    .saturated (count_saturated),
    .range_errors (count_range)
  );

  rdm_desc_queue u_desc_queue (
    .clk (clk),
    .rst_n (top_rst_n),
    .enable (core_enable),
    .desc_valid (1'b0),
    .desc_ready (desc_ready),
    .desc_bg (1'b0),
    .desc_zc ('0),
    .desc_qm ('0),
    .desc_rv ('0),
    .desc_e ('0),
    .desc_ncb ('0),
    .desc_filler ('0),
    .desc_new (1'b0),
    .desc_half (1'b0),
    .out_valid (queue_valid),
    .out_ready (1'b0),
    .out_bg (),
    .out_zc (),
    .out_qm (),
    .out_rv (),
    .out_e (),
    .out_ncb (),
    .out_filler (),
    .out_new (),
    .out_half ()
  );

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t %s", $time, text);
  endtask

  // core events: a done (every third with error), a saturation on two slices and a range error on one

  logic events_on = 1'b0;
  int event_count = 0;

  always @(negedge clk) begin
    if (events_on) begin
      block_done = 1'b1;
      block_error = (event_count % 3 == 0);
      sts_saturated = 8'b0001_0010;
      sts_range_error = 8'b1000_0000;
      event_count++;
    end else begin
      block_done = 1'b0;
      block_error = 1'b0;
      sts_saturated = '0;
      sts_range_error = '0;
    end
  end

  task automatic core_events(input int cycles);
    @(negedge clk);
    events_on = 1'b1;
    repeat (cycles) @(negedge clk);
    events_on = 1'b0;
    repeat (8) @(posedge clk);
  endtask

  // ring access: capture, shift all 72 bits out while the new control bits go in, then update

  logic [2:0] control = 3'b001;

  task automatic ring_access(input logic [2:0] new_control, output logic [71:0] status);
    logic [71:0] write;
    write = {5'b0, new_control, 64'h0};
    @(negedge ring_clk);
    ring_capture = 1'b1;
    @(negedge ring_clk);
    ring_capture = 1'b0;
    for (int i = 0; i < 72; i++) begin
      status[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = write[i];
      @(negedge ring_clk);
    end
    ring_shift = 1'b0;
    ring_update = 1'b1;
    @(negedge ring_clk);
    ring_update = 1'b0;
    control = new_control;
  endtask

  localparam logic [2:0] ENABLE = 3'b001;
  localparam logic [2:0] CLEAR = 3'b010;
  localparam logic [2:0] SNAP_REQ = 3'b100;

  logic [71:0] status;
  logic [63:0] counters_now;
  logic [63:0] held_snapshot;

  function automatic logic [63:0] counters();
    return {count_range, count_saturated, count_rejects, count_blocks};
  endfunction

  // poll until SNAP_ACK matches, within a bound
  task automatic wait_ack(input logic value, input logic [2:0] keep, input string where);
    int polls;
    polls = 0;
    ring_access(keep, status);
    while (status[67] != value && polls < 8) begin
      ring_access(keep, status);
      polls++;
    end
    if (status[67] != value) fail($sformatf("%s: SNAP_ACK stuck at %b", where, status[67]));
  endtask

  initial begin
    repeat (3) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);

    // defaults after both resets
    ring_access(ENABLE, status);
    $display("after reset: status %h", status);
    if (status[71:64] != 8'h01 || status[63:0] != '0) fail("defaults after reset");
    if (!desc_ready) fail("desc_ready low with ENABLE set");

    // snapshot of settled counters
    core_events(10);
    counters_now = counters();
    $display("counters %h", counters_now);
    if (counters_now != {16'd10, 16'd20, 16'd4, 16'd10}) fail("counter values");
    ring_access(ENABLE | SNAP_REQ, status);
    wait_ack(1'b1, ENABLE | SNAP_REQ, "snapshot");
    $display("snapshot: status %h", status);
    if (status[63:0] != counters_now) fail("snapshot content");

    // snapshot holds while the counters move
    core_events(5);
    ring_access(ENABLE | SNAP_REQ, status);
    if (status[63:0] != counters_now) fail("snapshot moved under SNAP_ACK");
    if (counters() == counters_now) fail("counters did not move");

    // release, counter bits read as zero without SNAP_ACK
    ring_access(ENABLE, status);
    wait_ack(1'b0, ENABLE, "release");
    if (status[63:0] != '0) fail("counter bits without SNAP_ACK");

    // core reset in the cycle in which the request leaves the ring
    counters_now = counters();
    fork
      ring_access(ENABLE | SNAP_REQ, status);
      begin
        @(posedge ring_update);
        @(posedge ring_clk);
        rst_n = 1'b0;
      end
    join
    repeat (3) @(posedge ring_clk);
    wait_ack(1'b1, ENABLE | SNAP_REQ, "request across core reset");
    $display("core reset, request in flight: status %h", status);
    if (!status[68]) fail("CORE_IN_RESET not seen");
    if (desc_ready) fail("desc_ready high in reset");
    held_snapshot = status[63:0];
    if (held_snapshot != counters_now && held_snapshot != '0) fail("snapshot neither before nor after the reset");
    rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    core_events(2);
    ring_access(ENABLE | SNAP_REQ, status);
    $display("after core reset: status %h", status);
    if (status[68]) fail("CORE_IN_RESET still set");
    if (status[63:0] != held_snapshot) fail("snapshot moved after the reset");
    ring_access(ENABLE, status);
    wait_ack(1'b0, ENABLE, "release after core reset");

    // core reset while SNAP_ACK is high: the snapshot and acknowledge survive
    core_events(7);
    counters_now = counters();
    ring_access(ENABLE | SNAP_REQ, status);
    wait_ack(1'b1, ENABLE | SNAP_REQ, "snapshot before reset");
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    core_events(3);
    ring_access(ENABLE | SNAP_REQ, status);
    $display("core reset under SNAP_ACK: status %h, counters now %h", status, counters());
    if (!status[67] || status[63:0] != counters_now) fail("snapshot lost in a core reset");
    ring_access(ENABLE, status);
    wait_ack(1'b0, ENABLE, "release after reset under SNAP_ACK");

    // CLEAR holds the counters at zero, ENABLE = 0 drops desc_ready
    ring_access(CLEAR, status);
    repeat (4) @(posedge clk);
    core_events(4);
    if (counters() != '0) fail("counters move under CLEAR");
    if (desc_ready) fail("desc_ready high with ENABLE clear");

    // ring reset alone: defaults return, core counters keep counting
    ring_access(SNAP_REQ, status);
    wait_ack(1'b1, SNAP_REQ, "snapshot before ring reset");
    if (status[63:0] != '0) fail("snapshot after CLEAR");
    core_events(6);
    counters_now = counters();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    fork
      core_events(2);
      repeat (3) @(posedge ring_clk);
    join
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    if (u_ring.shift != 72'h01_0000_0000_0000_0000 || {ctrl_snap_req, ctrl_clear, ctrl_enable} != 3'b001) fail("ring defaults after ring reset");
    if (count_blocks != counters_now[15:0] + 16'd2 || count_saturated != counters_now[47:32] + 16'd4) begin
      fail("core counting across a ring reset");
    end
    repeat (4) @(posedge clk);
    if (!desc_ready) fail("desc_ready after ring reset");
    ring_access(ENABLE, status);
    $display("after ring reset: status %h", status);
    wait_ack(1'b0, ENABLE, "SNAP_ACK after ring reset");
    if (status[71:64] != 8'h01) fail("status after ring reset");

    if (errors == 0) begin
      $display("PASS rdm_ring_tb");
    end else begin
      $display("FAIL rdm_ring_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #100000000;
    $display("FAIL rdm_ring_tb, time-out");
    $finish;
  end

endmodule
