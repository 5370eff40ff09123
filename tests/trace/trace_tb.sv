module trace_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdm_pkg::NUM_SLICES;
  import rdm_pkg::SLICE_CHAINS;
  import rdm_pkg::SCAN_PORTS;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int PRINT_LIMIT = 10;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  // shared inputs
  logic llr_valid;
  logic [95:0] llr_data;
  logic desc_valid;
  logic desc_bg;
  logic [8:0] desc_zc;
  logic [3:0] desc_qm;
  logic [1:0] desc_rv;
  logic [19:0] desc_e;
  logic [14:0] desc_ncb;
  logic [13:0] desc_filler;
  logic desc_new;
  logic desc_half;
  logic [7:0] dec_req_valid;
  logic [7:0] dec_req_half;
  logic [31:0] dec_req_col;
  logic [31:0] dec_req_word;
  logic ring_in;
  logic ring_shift;
  logic ring_capture;
  logic ring_update;
  logic scan_en = 0;
  logic [SCAN_PORTS-1:0] scan_in = '0;

  // outputs of the restructured RTL
  logic llr_ready;
  logic desc_ready;
  logic [7:0] dec_rd_valid;
  logic [2047:0] dec_rd_data;
  logic dec_done_valid;
  logic dec_done_half;
  logic dec_done_error;
  logic ring_out;
  logic [SCAN_PORTS-1:0] scan_out;

  // outputs of the specification RTL
  logic spec_llr_ready;
  logic spec_desc_ready;
  logic [7:0] spec_dec_rd_valid;
  logic [2047:0] spec_dec_rd_data;
  logic spec_dec_done_valid;
  logic spec_dec_done_half;
  logic spec_dec_done_error;
  logic spec_ring_out;
  logic [SCAN_PORTS-1:0] spec_scan_out;

  icefield_rdm dut (
    .clk (clk),
    .rst_n (rst_n),
    .llr_valid (llr_valid),
    .llr_data (llr_data),
    .llr_ready (llr_ready),
    .desc_valid (desc_valid),
    .desc_bg (desc_bg),
    .desc_zc (desc_zc),
    .desc_qm (desc_qm),
    .desc_rv (desc_rv),
    .desc_e (desc_e),
    .desc_ncb (desc_ncb),
    .desc_filler (desc_filler),
    .desc_new (desc_new),
    .desc_half (desc_half),
    .desc_ready (desc_ready),
    .dec_req_valid (dec_req_valid),
    .dec_req_half (dec_req_half),
    .dec_req_col (dec_req_col),
    .dec_req_word (dec_req_word),
    .dec_rd_valid (dec_rd_valid),
    .dec_rd_data (dec_rd_data),
    .dec_done_valid (dec_done_valid),
    .dec_done_half (dec_done_half),
    .dec_done_error (dec_done_error),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in (ring_in),
    .ring_shift (ring_shift),
    .ring_capture (ring_capture),
    .ring_update (ring_update),
    .ring_out (ring_out),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  spec_icefield_rdm spec (
    .clk (clk),
    .rst_n (rst_n),
    .llr_valid (llr_valid),
    .llr_data (llr_data),
    .llr_ready (spec_llr_ready),
    .desc_valid (desc_valid),
    .desc_bg (desc_bg),
    .desc_zc (desc_zc),
    .desc_qm (desc_qm),
    .desc_rv (desc_rv),
    .desc_e (desc_e),
    .desc_ncb (desc_ncb),
    .desc_filler (desc_filler),
    .desc_new (desc_new),
    .desc_half (desc_half),
    .desc_ready (spec_desc_ready),
    .dec_req_valid (dec_req_valid),
    .dec_req_half (dec_req_half),
    .dec_req_col (dec_req_col),
    .dec_req_word (dec_req_word),
    .dec_rd_valid (spec_dec_rd_valid),
    .dec_rd_data (spec_dec_rd_data),
    .dec_done_valid (spec_dec_done_valid),
    .dec_done_half (spec_dec_done_half),
    .dec_done_error (spec_dec_done_error),
    .ring_clk (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in (ring_in),
    .ring_shift (ring_shift),
    .ring_capture (ring_capture),
    .ring_update (ring_update),
    .ring_out (spec_ring_out),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (spec_scan_out)
  );

  // clocks
  real period_ns = 1.01725;
  realtime next_edge = 0;
  longint cycle = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk = ~clk;
    end
  end

  // ring_clk has its own phase, to keep its edges away from those of clk
  initial begin
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // stimulus
  bit running = 0;
  bit read_latest = 1;
  bit read_random = 0;
  logic read_half = 0;
  logic latest_half = 0;
  int done_count = 0;

  trace_source u_source (
    .clk (clk),
    .running (running),
    .desc_ready (desc_ready),
    .llr_ready (llr_ready),
    .desc_valid (desc_valid),
    .desc_bg (desc_bg),
    .desc_zc (desc_zc),
    .desc_qm (desc_qm),
    .desc_rv (desc_rv),
    .desc_e (desc_e),
    .desc_ncb (desc_ncb),
    .desc_filler (desc_filler),
    .desc_new (desc_new),
    .desc_half (desc_half),
    .llr_valid (llr_valid),
    .llr_data (llr_data)
  );

  trace_decoder u_decoder (
    .clk (clk),
    .random (read_random),
    .half (read_half),
    .dec_req_valid (dec_req_valid),
    .dec_req_half (dec_req_half),
    .dec_req_col (dec_req_col),
    .dec_req_word (dec_req_word)
  );

  trace_ring u_ring (
    .ring_clk (ring_clk),
    .ring_in (ring_in),
    .ring_shift (ring_shift),
    .ring_capture (ring_capture),
    .ring_update (ring_update)
  );

  // the half to read follows the completions of the restructured RTL, because any difference
  // in dec_done between the two designs is itself a mismatch
  always @(negedge clk) begin
    if (dec_done_valid) begin
      latest_half = dec_done_half;
      done_count++;
    end
    if (read_latest) begin
      read_half = latest_half;
    end else begin
      read_half = u_source.block_half(done_count < u_source.blocks ? done_count : u_source.blocks - 1);
      read_random = done_count >= u_source.blocks / 2;
    end
  end

  // comparison
  bit comparing = 0;
  longint compared = 0;
  longint mismatches = 0;
  longint first_mismatch = -1;
  bit data_seen = 0;
  bit ring_seen = 0;
  logic [SCAN_PORTS-1:0] scan_compared = '1;

  function automatic void check(input string port, input int slice, input logic [255:0] dut_value,
    input logic [255:0] spec_value);
    if (dut_value !== spec_value) begin
      mismatches++;
      if (first_mismatch < 0) begin
        first_mismatch = cycle;
      end
      if (mismatches <= PRINT_LIMIT && slice < 0) begin
        $display("MISMATCH cycle %0d %s: dut %0h spec %0h", cycle, port, dut_value, spec_value);
      end
      if (mismatches <= PRINT_LIMIT && slice >= 0) begin
        $display("MISMATCH cycle %0d %s[%0d:%0d]: dut %0h spec %0h", cycle, port, 256 * slice + 255, 256 * slice,
          dut_value, spec_value);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (comparing) begin
      compared++;
      check("llr_ready", -1, 256'(llr_ready), 256'(spec_llr_ready));
      check("desc_ready", -1, 256'(desc_ready), 256'(spec_desc_ready));
      check("dec_rd_valid", -1, 256'(dec_rd_valid), 256'(spec_dec_rd_valid));
      for (int s = 0; s < 8; s++) begin
        check("dec_rd_data", s, dec_rd_data[256 * s +: 256], spec_dec_rd_data[256 * s +: 256]);
      end
      check("dec_done_valid", -1, 256'(dec_done_valid), 256'(spec_dec_done_valid));
      check("dec_done_half", -1, 256'(dec_done_half), 256'(spec_dec_done_half));
      check("dec_done_error", -1, 256'(dec_done_error), 256'(spec_dec_done_error));
      check("ring_out", -1, 256'(ring_out), 256'(spec_ring_out));
      check("scan_out", -1, 256'(scan_out & scan_compared), 256'(spec_scan_out & scan_compared));

      // slice status pins, which reach the outputs only through the top's logic
      check("sts_done", -1, 256'(dut.sts_done), 256'(spec.sts_done));
      check("sts_credit", -1, 256'(dut.sts_credit), 256'(spec.sts_credit));
      check("sts_saturated", -1, 256'(dut.sts_saturated), 256'(spec.sts_saturated));
      check("sts_range_error", -1, 256'(dut.sts_range_error), 256'(spec.sts_range_error));
      data_seen = data_seen || dec_rd_data != 0;
      ring_seen = ring_seen || ring_out;
    end
  end

  // ring accesses, one while the workload runs and one after it
  bit workload_done = 0;
  bit ring_done = 0;

  always @(negedge clk) begin
    workload_done = running && u_source.finished() && done_count == u_source.blocks;
  end

  initial begin
    wait (running);
    repeat (300) @(posedge clk);
    u_ring.snapshot_read();
    wait (workload_done);
    u_ring.snapshot_read();
    ring_done = 1;
  end

  // watchdog
  longint cycle_limit = 100000;

  always @(negedge clk) begin
    if (cycle > cycle_limit) begin
      finish_fail($sformatf("watchdog at cycle %0d, %0d of %0d blocks done, %0d of %0d beats taken",
        cycle, done_count, u_source.blocks, u_source.next_beat, u_source.beats));
    end
  end

  string workload = "";

  task automatic finish_fail(input string reason);
    $display("TRACE FAIL %s: %s", workload, reason);
    $fatal(1, "trace comparison failed");
  endtask

  // test program
  initial begin
    string cases;
    int limit;
    bit ok;

    if (!$value$plusargs("workload=%s", workload)) begin
      finish_fail("no +workload=<case> given");
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    case (workload)
      "sustained": read_latest = 1;
      "conflict": read_latest = 0;
      default: finish_fail("the workload must be sustained or conflict");
    endcase

    if (!$value$plusargs("blocks=%d", limit)) begin
      limit = 0;
    end

    // the chains of a netlist with scan flops end on the slices' scan_out bits,
    // which the RTL ties low, so those bits are left out
    if ($test$plusargs("stitched")) begin
      scan_compared[NUM_SLICES * SLICE_CHAINS - 1:0] = '0;
    end

    u_source.load({cases, "/", workload}, limit, ok);
    if (!ok) begin
      finish_fail({"case files in ", cases, "/", workload, " could not be read"});
    end
    latest_half = !u_source.block_half(0);
    cycle_limit = 20000 + 4 * longint'(u_source.beats);

    // reset both designs, ring first
    repeat (16) @(negedge clk);
    ring_rst_n = 1;
    repeat (4) @(negedge clk);
    rst_n = 1;
    comparing = 1;
    running = 1;

    wait (ring_done);
    repeat (40) @(negedge clk);

    if (mismatches > 0) begin
      finish_fail($sformatf("%0d mismatches in %0d cycles, the first in cycle %0d", mismatches, compared,
        first_mismatch));
    end
    if (!data_seen) begin
      finish_fail("dec_rd_data was zero in every cycle, so the comparison proves nothing");
    end
    if (!ring_seen) begin
      finish_fail("ring_out was low in every cycle, so the ring snapshot was never compared");
    end
    $display("TRACE PASS %s: %0d cycles compared, %0d blocks, %0d beats, every output equal", workload,
      compared, done_count, u_source.next_beat);
    $finish;
  end

endmodule
