module reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdm_pkg::SCAN_PORTS;

  localparam int MAX_BLOCKS = 256;
  localparam int RING_BITS = 72;
  localparam int ENABLE = 64;
  localparam int CLEAR = 65;
  localparam int SNAP_REQ = 66;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic llr_valid = 0;
  logic [95:0] llr_data = '0;
  logic desc_valid = 0;
  logic desc_bg = 0;
  logic [8:0] desc_zc = '0;
  logic [3:0] desc_qm = '0;
  logic [1:0] desc_rv = '0;
  logic [19:0] desc_e = '0;
  logic [14:0] desc_ncb = '0;
  logic [13:0] desc_filler = '0;
  logic desc_new = 0;
  logic desc_half = 0;
  logic [7:0] dec_req_valid = '0;
  logic [7:0] dec_req_half = '0;
  logic [31:0] dec_req_col = '0;
  logic [31:0] dec_req_word = '0;
  logic ring_in = 0;
  logic ring_shift = 0;
  logic ring_capture = 0;
  logic ring_update = 0;
  logic scan_en = 0;
  logic [SCAN_PORTS-1:0] scan_in = '0;

  logic llr_ready;
  logic desc_ready;
  logic [7:0] dec_rd_valid;
  logic [2047:0] dec_rd_data;
  logic dec_done_valid;
  logic dec_done_half;
  logic dec_done_error;
  logic ring_out;
  logic [SCAN_PORTS-1:0] scan_out;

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

  // clocks: ring_clk is exactly ten clk cycles, so a reset taken on a fixed
  // phase of ring_clk gives every run the same edge pattern afterwards
  always #0.5 clk = ~clk;

  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // xorshift32
  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  logic [31:0] rng = 32'h1;

  function automatic logic [31:0] random_word();
    rng = next_state(rng);
    return rng;
  endfunction

  // block list and source
  logic [67:0] desc_list [MAX_BLOCKS];
  int beat_list [MAX_BLOCKS];
  int block_count = 0;
  int beat_count = 0;
  int desc_next = 0;
  int beat_next = 0;
  bit source_on = 0;
  logic [31:0] llr_state = 32'h5eed_0001;

  function automatic logic [67:0] descriptor(input bit bg, input int zc, input int qm, input int rv, input int e,
    input int ncb, input int filler, input bit new_data, input bit half);
    return {1'b0, bg, 9'(zc), 4'(qm), 2'(rv), 20'(e), 15'(ncb), 14'(filler), new_data, half};
  endfunction

  function automatic void add_block(input logic [67:0] fields, input int beats);
    if (block_count < MAX_BLOCKS) begin
      desc_list[block_count] = fields;
      beat_list[block_count] = beats;
      block_count++;
      beat_count += beats;
    end
  endfunction

  function automatic void clear_blocks();
    block_count = 0;
    beat_count = 0;
    desc_next = 0;
    beat_next = 0;
  endfunction

  // blocks of a case folder, repeated up to the given number
  task automatic add_case(input string dir, input int repeats, output bit ok);
    logic [31:0] counts [4];
    logic [67:0] fields [MAX_BLOCKS];
    logic [31:0] beats [MAX_BLOCKS];
    int blocks;

    counts[0] = 0;
    $readmemh({dir, "/count.hex"}, counts);
    blocks = int'(counts[0]);
    ok = blocks > 0 && blocks <= MAX_BLOCKS;
    if (!ok) begin
      $display("ERROR %s: cannot read the case", dir);
      return;
    end
    $readmemh({dir, "/desc.hex"}, fields, 0, blocks - 1);
    $readmemh({dir, "/beats.hex"}, beats, 0, blocks - 1);
    for (int r = 0; r < repeats; r++) begin
      for (int i = 0; i < blocks; i++) begin
        add_block(fields[i], int'(beats[i]));
      end
    end
  endtask

  // the beat index where block i starts
  function automatic int block_start(input int block);
    int start = 0;
    for (int i = 0; i < block && i < block_count; i++) begin
      start += beat_list[i];
    end
    return start;
  endfunction

  function automatic bit mid_block(input int beat);
    int start = 0;
    for (int i = 0; i < block_count; i++) begin
      if (beat > start && beat < start + beat_list[i] - 1) begin
        return 1;
      end
      start += beat_list[i];
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    logic [67:0] fields;

    desc_valid = source_on && desc_next < block_count;
    if (desc_valid) begin
      fields = desc_list[desc_next];
      desc_bg = fields[66];
      desc_zc = fields[65:57];
      desc_qm = fields[56:53];
      desc_rv = fields[52:51];
      desc_e = fields[50:31];
      desc_ncb = fields[30:16];
      desc_filler = fields[15:2];
      desc_new = fields[1];
      desc_half = fields[0];
    end
    if (desc_valid && desc_ready) begin
      desc_next++;
    end

    llr_valid = source_on && beat_next < beat_count;
    if (llr_valid && llr_ready) begin
      beat_next++;
    end
  end

  // a new beat only after a handshake, so the data of a held beat stays
  always @(negedge clk) begin
    if (!llr_valid || llr_ready) begin
      for (int k = 0; k < 3; k++) begin
        llr_state = next_state(llr_state);
        llr_data[32 * k +: 32] = llr_state;
      end
    end
  end

  // decoder: random requests, or a walk of every word that alternates the halves
  bit dec_random = 0;
  int walk = 0;
  int walk_half = 0;

  always @(negedge clk) begin
    logic [31:0] value;

    for (int s = 0; s < 8; s++) begin
      if (dec_random) begin
        value = random_word();
        dec_req_valid[s] = value[31];
        dec_req_half[s] = value[30];
        dec_req_col[4 * s +: 4] = value[3:0] < 12 ? 4'(value[3:0] % 9) : value[3:0];
        dec_req_word[4 * s +: 4] = value[11:8] < 14 ? 4'(value[11:8] % 12) : value[11:8];
      end else begin
        dec_req_valid[s] = 1;
        dec_req_half[s] = walk_half[0];
        dec_req_col[4 * s +: 4] = 4'(walk / 12);
        dec_req_word[4 * s +: 4] = 4'(walk % 12);
      end
    end
    if (walk == 107) begin
      walk = 0;
      walk_half++;
    end else begin
      walk++;
    end
  end

  // ring accesses
  task automatic ring_idle(input int edges);
    repeat (edges) begin
      @(negedge ring_clk);
      ring_in = 0;
      ring_shift = 0;
      ring_capture = 0;
      ring_update = 0;
    end
  endtask

  task automatic ring_write(input logic [RING_BITS-1:0] word, input bit update);
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge ring_clk);
      ring_in = word[i];
      ring_shift = 1;
      ring_capture = 0;
      ring_update = 0;
    end
    @(negedge ring_clk);
    ring_in = 0;
    ring_shift = 0;
    ring_update = update;
    ring_idle(1);
  endtask

  task automatic ring_capture_once();
    @(negedge ring_clk);
    ring_capture = 1;
    ring_idle(1);
  endtask

  task automatic snapshot_read();
    logic [RING_BITS-1:0] control;
    control = '0;
    control[ENABLE] = 1;
    control[SNAP_REQ] = 1;
    ring_write(control, 1);
    ring_idle(8);
    ring_capture_once();
    control[SNAP_REQ] = 0;
    ring_write(control, 1);
    ring_idle(8);
    ring_capture_once();
  endtask

  // random ring traffic that keeps ENABLE at 1 and CLEAR at 0, so the core runs alike in every run
  task automatic ring_random();
    logic [RING_BITS-1:0] word;
    forever begin
      word = {random_word(), random_word(), random_word()};
      word[ENABLE] = 1;
      word[CLEAR] = 0;
      case (random_word() % 4)
        0: ring_capture_once();
        1: ring_idle(1 + random_word() % 8);
        default: ring_write(word, random_word() % 3 != 0);
      endcase
    end
  endtask

  // trace of every output port, in cycles from the short reset
  int trace_file = 0;
  bit tracing = 0;
  bit ring_traced = 0;
  longint reset_cycle = 0;
  int done_count = 0;
  bit data_seen = 0;
  bit ring_seen = 0;

  always @(negedge clk) begin
    if (dec_done_valid) begin
      done_count++;
    end
    if (tracing) begin
      $fwrite(trace_file, "%0d %b %b %h %b %b %b %b %h %h\n", cycle - reset_cycle, llr_ready, desc_ready,
        dec_rd_valid, dec_done_valid, dec_done_half, dec_done_error, ring_traced ? ring_out : 1'b0, scan_out,
        dec_rd_data);
      data_seen = data_seen || dec_rd_data != 0;
      ring_seen = ring_seen || (ring_traced && ring_out);
    end
  end

  longint cycle_limit = 200000;

  always @(negedge clk) begin
    if (cycle > cycle_limit) begin
      $display("RESET FAIL watchdog at cycle %0d, %0d blocks done, %0d of %0d beats taken", cycle, done_count,
        beat_next, beat_count);
      if (trace_file != 0) begin
        $fclose(trace_file);
      end
      $finish;
    end
  end

`ifdef RESET_DUMP
  // state right after the short reset, for finding the register behind a failure
  initial begin
    string dump;
    if ($value$plusargs("dump=%s", dump)) begin
      wait (reset_cycle != 0);
      $dumpfile(dump);
      $dumpvars(0, dut);
      repeat (64) @(negedge clk);
      $dumpoff;
    end
  end
`endif

  task automatic stop_and_fail(input string reason);
    $display("RESET FAIL %s", reason);
    if (trace_file != 0) begin
      $fclose(trace_file);
    end
    $finish;
  endtask

  // test program
  initial begin
    string mode;
    string cases;
    string trace_name;
    int work;
    int case_index;
    int target;
    int phase_b_blocks;
    int done_before;
    bit ok;
    string case_names [5] = '{"conflict", "sustained", "qm6", "newdata", "aligned"};

    if (!$value$plusargs("work=%d", work)) begin
      work = 0;
    end
    if (!$value$plusargs("short=%s", mode)) begin
      mode = "core";
    end
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("trace=%s", trace_name)) begin
      stop_and_fail("no +trace=<file> given");
    end
    if (mode != "core" && mode != "ring") begin
      stop_and_fail({"+short must be core or ring, not ", mode});
    end
    trace_file = $fopen(trace_name, "w");
    if (trace_file == 0) begin
      stop_and_fail({"cannot write ", trace_name});
    end
    rng = next_state(32'h9e37_79b9 ^ 32'(work));
    llr_state = next_state(32'h7f4a_7c15 + 32'(work));
    dec_random = work != 0 && mode == "core";

    // long resets, ring first
    repeat (20) @(negedge clk);
    ring_rst_n = 1;
    repeat (10) @(negedge clk);
    rst_n = 1;
    repeat (10) @(negedge clk);

    // seed-dependent traffic up to a one-edge reset
    if (mode == "core") begin
      if (work != 0) begin
        case_index = int'(random_word() % 5);
        add_case({cases, "/", case_names[case_index]}, 4, ok);
        if (!ok) begin
          stop_and_fail("the case files cannot be read");
        end
        source_on = 1;
        repeat (50 + random_word() % 200) @(negedge clk);
        snapshot_read();
        target = beat_next + 200 + int'(random_word() % 2000);
        if (target > beat_count - 2) begin
          target = beat_count - 2;
        end
        while (beat_next < target || !mid_block(beat_next)) begin
          @(negedge clk);
        end
      end else begin
        repeat (3000) @(negedge clk);
      end
      while (($realtime - 1.0) - 10.0 * $floor(($realtime - 1.0) / 10.0) > 0.01) begin
        @(negedge clk);
      end
      $display("reset_tb: core reset at cycle %0d after %0d of %0d beats, %0d descriptors, case %s", cycle,
        beat_next, beat_count, desc_next, work != 0 ? case_names[case_index] : "idle");
      rst_n = 0;
      @(negedge clk);
      rst_n = 1;
      source_on = 0;
      dec_random = 0;
      reset_cycle = cycle;
      repeat (11) @(negedge clk);
    end else begin
      if (work != 0) begin
        fork
          ring_random();
        join_none
        repeat (500 + random_word() % 2000) @(negedge clk);
      end else begin
        repeat (1500) @(negedge clk);
      end
      @(negedge ring_clk);
      while (($realtime - 8.3) - 10.0 * $floor(($realtime - 8.3) / 10.0) < 4.9
        || ($realtime - 8.3) - 10.0 * $floor(($realtime - 8.3) / 10.0) > 5.1) begin
        @(negedge ring_clk);
      end
      $display("reset_tb: ring reset at cycle %0d", cycle);
      disable fork;
      ring_rst_n = 0;
      @(negedge ring_clk);
      ring_rst_n = 1;
      ring_in = 0;
      ring_shift = 0;
      ring_capture = 0;
      ring_update = 0;
      @(negedge clk);
      reset_cycle = cycle;
      ring_traced = 1;
      repeat (39) @(negedge clk);
    end

    // identical traffic in every run
    tracing = 1;
    repeat (39) @(negedge clk);
    walk = 0;
    walk_half = 0;
    clear_blocks();
    llr_state = 32'h0bad_5eed;
    add_block(descriptor(1, 2, 8, 0, 3200, 100, 0, 1, 0), 200);
    add_block(descriptor(1, 2, 8, 0, 3200, 100, 0, 1, 1), 200);
    add_case({cases, "/short"}, 1, ok);
    if (ok) begin
      add_case({cases, "/smallzc"}, 1, ok);
    end
    if (!ok) begin
      stop_and_fail("the case files cannot be read");
    end
    add_block(descriptor(1, 2, 8, 1, 3200, 100, 0, 0, 0), 200);
    phase_b_blocks = block_count;
    done_before = done_count;
    cycle_limit = cycle + 40000;
    source_on = 1;

    wait (done_count - done_before == phase_b_blocks && desc_next == block_count && beat_next == beat_count);
    repeat (4 * 108) @(negedge clk);

    // flush the ring, then a snapshot of the counters
    if (!ring_traced) begin
      ring_capture_once();
      ring_traced = 1;
      ring_write('0, 0);
    end
    snapshot_read();
    ring_write('0, 0);
    repeat (20) @(negedge clk);

    tracing = 0;
    $fclose(trace_file);
    trace_file = 0;
    if (done_count - done_before != phase_b_blocks) begin
      stop_and_fail($sformatf("%0d completions after the reset, %0d expected", done_count - done_before,
        phase_b_blocks));
    end
    if (!data_seen) begin
      stop_and_fail("dec_rd_data was zero in every traced cycle");
    end
    if (!ring_seen) begin
      stop_and_fail("ring_out was low in every traced cycle");
    end
    $display("RESET RUN OK %s work %0d: %0d cycles traced, %0d blocks after the reset", mode, work,
      cycle - reset_cycle, phase_b_blocks);
    $finish;
  end

endmodule
