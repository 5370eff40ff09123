module icefield_rdm_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rdm_pkg::*;

  // reader modes and answer rules
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WALK_LATEST = 3'd1;
  localparam logic [2:0] WALK_COMBINING = 3'd2;
  localparam logic [2:0] RANDOM_COMBINING = 3'd3;
  localparam logic [2:0] RANDOM_ANY = 3'd4;
  localparam logic [2:0] SWEEP = 3'd5;
  localparam logic [2:0] ONE_BANK = 3'd6;
  localparam logic [1:0] MUST_ANSWER = 2'd0;
  localparam logic [1:0] MUST_IGNORE = 2'd1;

  // rst_n passes four registers before it acts, so the ready outputs are low from the fifth
  // cycle after it is sampled low, and ring operations count from the third ring_clk edge
  // after ring_rst_n is sampled high
  localparam int CORE_RESET_DELAY = 5;
  localparam int RING_RESET_DELAY = 3;

  localparam real RING_PERIOD_NS = 10.0;
  localparam real TARGET_GLLR_PER_S = 15.7;
  localparam int ERROR_LIMIT = 20;
  localparam int REJECTS_WANTED = 1024;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  logic llr_valid;
  logic [95:0] llr_data;
  logic llr_ready;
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
  logic desc_ready;
  logic [7:0] dec_req_valid;
  logic [7:0] dec_req_half;
  logic [31:0] dec_req_col;
  logic [31:0] dec_req_word;
  logic [7:0] dec_rd_valid;
  logic [2047:0] dec_rd_data;
  logic dec_done_valid;
  logic dec_done_half;
  logic dec_done_error;
  logic ring_in;
  logic ring_shift;
  logic ring_capture;
  logic ring_update;
  logic ring_out;
  logic scan_en = 0;
  logic [SCAN_PORTS-1:0] scan_in = '0;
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

  // clocks
  real period_ns = 1.01725;
  realtime next_edge = 0;
  longint cycle = 0;
  bit ring_hold = 0;

  // clk is held low while the ring shifts, where a test allows it, because the 72 ring_clk
  // cycles of an access would otherwise cost about 700 core cycles of simulation each
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.01725;
    end
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      if (!clk && ring_hold && u_ring.shifting) begin
        wait (!ring_hold || !u_ring.shifting);
        next_edge = $realtime + period_ns / 2.0;
        #(next_edge - $realtime);
      end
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

  // drivers, readers and the scoreboard
  logic [2:0] read_mode = IDLE;
  int read_rate = 0;
  int range_rate = 0;
  logic latest_half;
  logic combining_half;
  logic [1:0] policy;
  bit check_enable = 0;

  // slices whose decoder reads one bank of the half being combined
  logic [7:0] one_bank_slices = '0;
  logic bank_parity = 0;
  int one_bank_rate = 1024;

  rdm_tb_source u_source (
    .clk (clk),
    .cycle (cycle),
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

  int reader_errors [8];
  int reader_range [8];
  bit reader_swept [8];

  for (genvar s = 0; s < 8; s++) begin : g_reader
    rdm_tb_reader #(
      .SLICE (s)
    ) u_reader (
      .clk (clk),
      .cycle (cycle),
      .mode (one_bank_slices[s] ? ONE_BANK : read_mode),
      .rate (one_bank_slices[s] ? one_bank_rate : read_rate),
      .range_rate (range_rate),
      .latest_half (latest_half),
      .combining_half (combining_half),
      .bank_parity (bank_parity),
      .policy (policy),
      .check_enable (check_enable),
      .rd_valid (dec_rd_valid[s]),
      .req_valid (dec_req_valid[s]),
      .req_half (dec_req_half[s]),
      .req_col (dec_req_col[4 * s +: 4]),
      .req_word (dec_req_word[4 * s +: 4])
    );

    assign reader_errors[s] = u_reader.errors;
    assign reader_range[s] = u_reader.out_of_range;
    assign reader_swept[s] = u_reader.sweep_done;
  end

  rdm_tb_scoreboard u_scoreboard (
    .clk (clk),
    .cycle (cycle),
    .check_enable (check_enable),
    .policy (policy),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .dec_done_valid (dec_done_valid),
    .dec_done_half (dec_done_half),
    .dec_done_error (dec_done_error),
    .dec_req_valid (dec_req_valid),
    .dec_req_half (dec_req_half),
    .dec_req_col (dec_req_col),
    .dec_req_word (dec_req_word),
    .dec_rd_valid (dec_rd_valid),
    .dec_rd_data (dec_rd_data),
    .latest_half (latest_half),
    .combining_half (combining_half)
  );

  rdm_tb_ring u_ring (
    .ring_clk (ring_clk),
    .ring_out (ring_out),
    .ring_in (ring_in),
    .ring_shift (ring_shift),
    .ring_capture (ring_capture),
    .ring_update (ring_update)
  );

  // rst_n of the last cycles, bit 0 the cycle before the current one
  logic [7:0] reset_history = '0;

  always @(posedge clk) begin
    reset_history <= {reset_history[6:0], !rst_n};
  end

  // a request is answered only if rst_n was high in each of the four cycles before it
  assign policy = reset_history[3:0] == 0 ? MUST_ANSWER : MUST_IGNORE;

  // cycles in which a beat was offered and not taken
  longint llr_waits = 0;
  int llr_wait_run = 0;
  int llr_wait_longest = 0;

  always @(posedge clk) begin
    if (llr_valid && !llr_ready) begin
      llr_waits <= llr_waits + 1;
      llr_wait_run <= llr_wait_run + 1;
      if (llr_wait_run + 1 > llr_wait_longest) begin
        llr_wait_longest <= llr_wait_run + 1;
      end
    end else begin
      llr_wait_run <= 0;
    end
  end

  // port rules
  int errors = 0;
  longint deadline = 100000;
  longint desc_ready_rise = 0;
  bit enable_low = 0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    if (reset_history[CORE_RESET_DELAY - 1] && (llr_ready || desc_ready)) begin
      fail($sformatf("llr_ready %0d desc_ready %0d while the core is in reset", llr_ready, desc_ready));
    end
    if (check_enable && $isunknown({dec_rd_valid, dec_done_valid, llr_ready, desc_ready, ring_out})) begin
      fail("unknown level on a control output");
    end
    if (enable_low && desc_ready) begin
      fail("desc_ready high with ENABLE low");
    end
    if (desc_ready && desc_ready_rise < 0) begin
      desc_ready_rise = cycle;
    end
    if (cycle > deadline) begin
      $display("ERROR cycle %0d: watchdog, the test made no progress (%0d descriptors and %0d beats taken, %0d blocks done, llr_ready %0d desc_ready %0d)",
               cycle, u_source.next_desc, u_source.next_beat, u_scoreboard.completed, llr_ready, desc_ready);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // completion flags hold between completions and clear with a core reset
  logic done_half_last = 0;
  logic done_error_last = 0;

  always @(posedge clk) begin
    if (reset_history[CORE_RESET_DELAY - 1]) begin
      if (check_enable && (dec_done_half || dec_done_error)) begin
        fail($sformatf("dec_done_half %0d dec_done_error %0d while the core is in reset", dec_done_half, dec_done_error));
      end
      done_half_last <= 0;
      done_error_last <= 0;
    end else if (dec_done_valid) begin
      done_half_last <= dec_done_half;
      done_error_last <= dec_done_error;
    end else if (check_enable && {dec_done_half, dec_done_error} != {done_half_last, done_error_last}) begin
      fail($sformatf("dec_done_half %0d dec_done_error %0d between completions, the last completion gave %0d %0d",
                     dec_done_half, dec_done_error, done_half_last, done_error_last));
    end
  end

  function automatic int total_errors();
    int sum;
    sum = errors + u_scoreboard.errors;
    for (int s = 0; s < 8; s++) begin
      sum += reader_errors[s];
    end
    return sum;
  endfunction

  always @(negedge clk) begin
    if (total_errors() > ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $finish;
    end
  end

  // run tasks
  string test_name = "";
  string case_dir = "tests/cases";

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic load_case(input string name);
    bit source_ok;
    bit scoreboard_ok;
    u_source.load({case_dir, "/", name}, source_ok);
    u_scoreboard.load({case_dir, "/", name}, scoreboard_ok);
    if (!source_ok || !scoreboard_ok) begin
      $display("ERROR case %s could not be read", name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("case %s: %0d blocks, %0d beats, %0d LLRs, %0d history entries", name, u_source.blocks, u_source.beats,
             u_source.total_llrs, u_scoreboard.history_entries);
  endtask

  task automatic set_readers(input logic [2:0] mode, input int rate, input int range_share);
    read_mode = mode;
    read_rate = rate;
    range_rate = range_share;
  endtask

  function automatic bit case_finished();
    return u_source.finished() && u_scoreboard.completed == u_source.blocks && u_scoreboard.accepted == u_source.blocks;
  endfunction

  task automatic run_to_end();
    deadline = cycle + 4 * u_source.beats + 20000;
    u_source.running = 1;
    while (!case_finished()) begin
      @(negedge clk);
    end
    u_source.running = 0;
  endtask

  // both halves read in full, with nothing outstanding, against the last image of each
  task automatic final_sweep();
    int strict_before;
    bit swept;
    deadline = cycle + 2000;
    set_readers(IDLE, 0, 0);
    cycles(6);
    strict_before = u_scoreboard.strict_reads;
    for (int s = 0; s < 8; s++) begin
      start_sweep_of(s);
    end
    set_readers(SWEEP, 0, 0);
    swept = 0;
    while (!swept) begin
      @(negedge clk);
      swept = 1;
      for (int s = 0; s < 8; s++) begin
        swept &= reader_swept[s];
      end
    end
    set_readers(IDLE, 0, 0);
    cycles(6);
    if (u_scoreboard.strict_reads - strict_before != 2 * 864) begin
      fail($sformatf("final sweep compared %0d words, not %0d", u_scoreboard.strict_reads - strict_before, 2 * 864));
    end
    $display("cycle %0d: final images of both halves compared", cycle);
  endtask

  task automatic start_sweep_of(input int slice);
    case (slice)
      0: g_reader[0].u_reader.start_sweep();
      1: g_reader[1].u_reader.start_sweep();
      2: g_reader[2].u_reader.start_sweep();
      3: g_reader[3].u_reader.start_sweep();
      4: g_reader[4].u_reader.start_sweep();
      5: g_reader[5].u_reader.start_sweep();
      6: g_reader[6].u_reader.start_sweep();
      default: g_reader[7].u_reader.start_sweep();
    endcase
  endtask

  function automatic int range_requests();
    int sum;
    sum = 0;
    for (int s = 0; s < 8; s++) begin
      sum += reader_range[s];
    end
    return sum;
  endfunction

  // the scoreboard forgets every block once the reset has acted
  task automatic core_reset_enter();
    @(negedge clk);
    rst_n = 0;
    cycles(CORE_RESET_DELAY);
    u_scoreboard.clear();
  endtask

  task automatic core_reset(input int length);
    core_reset_enter();
    cycles(length - CORE_RESET_DELAY);
    rst_n = 1;
  endtask

  task automatic wait_core_ready();
    deadline = cycle + 200;
    while (!desc_ready) begin
      @(negedge clk);
    end
  endtask

  task automatic ring_reset(input int length);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (length) @(negedge ring_clk);
    ring_rst_n = 1;
    u_ring.forget_control();
    repeat (RING_RESET_DELAY - 2) @(negedge ring_clk);
  endtask

  // ring access with checks on the status word
  task automatic check_status(input logic [71:0] status, input logic [2:0] control, input string when);
    if ($isunknown(status)) begin
      fail($sformatf("%s: status %h has unknown bits", when, status));
    end
    if (status[66:64] != control) begin
      fail($sformatf("%s: control bits read %b, expected %b", when, status[66:64], control));
    end
    if (status[71:69] != 0) begin
      fail($sformatf("%s: reserved status bits read %b", when, status[71:69]));
    end
    if (!status[67] && status[63:0] != 0) begin
      fail($sformatf("%s: counter bits %h without SNAP_ACK", when, status[63:0]));
    end
  endtask

  // a ring access takes 75 ring_clk cycles
  function automatic void ring_deadline();
    if (deadline < cycle + 1500) begin
      deadline = cycle + 1500;
    end
  endfunction

  task automatic ring_write(input bit enable, input bit clear, input bit snap_req, input string when);
    logic [71:0] status;
    logic [2:0] previous;
    ring_deadline();
    previous = {u_ring.snap_req, u_ring.clear, u_ring.enable};
    u_ring.write_control(enable, clear, snap_req, status);
    check_status(status, previous, when);
  endtask

  task automatic ring_read(output logic [71:0] status, input string when);
    ring_deadline();
    u_ring.read_status(status);
    check_status(status, {u_ring.snap_req, u_ring.clear, u_ring.enable}, when);
  endtask

  // raise SNAP_REQ, wait for SNAP_ACK and return the counters
  task automatic snapshot_raise(output logic [63:0] counters, input string when);
    logic [71:0] status;
    ring_write(u_ring.enable, u_ring.clear, 1, when);
    status = '0;
    for (int poll = 0; poll < 4 && !status[67]; poll++) begin
      u_ring.idle(4);
      ring_read(status, when);
    end
    if (!status[67]) begin
      fail($sformatf("%s: SNAP_ACK did not rise", when));
    end
    counters = status[63:0];
  endtask

  task automatic snapshot_lower(input string when);
    logic [71:0] status;
    ring_write(u_ring.enable, u_ring.clear, 0, when);
    status = '1;
    for (int poll = 0; poll < 4 && status[67]; poll++) begin
      u_ring.idle(4);
      ring_read(status, when);
    end
    if (status[67]) begin
      fail($sformatf("%s: SNAP_ACK did not fall", when));
    end
  endtask

  function automatic logic [63:0] expected_counters(input int range_count);
    return {16'(range_count), u_scoreboard.expected_counter(2), u_scoreboard.expected_counter(1), u_scoreboard.expected_counter(0)};
  endfunction

  function automatic string counter_text(input logic [63:0] counters);
    return $sformatf("BLOCKS %0d REJECTS %0d SATURATED %0d RANGE %0d", counters[15:0], counters[31:16], counters[47:32], counters[63:48]);
  endfunction

  // counters of the whole case through a snapshot
  task automatic check_counters();
    logic [63:0] counters;
    logic [63:0] expected;
    expected = expected_counters(range_requests());
    snapshot_raise(counters, "counters after the case");
    if (counters != expected) begin
      fail($sformatf("counters %s, expected %s", counter_text(counters), counter_text(expected)));
    end
    $display("cycle %0d: counters %s", cycle, counter_text(counters));
    snapshot_lower("counters after the case");
  endtask

  // tests
  task automatic test_case(input string name, input logic [2:0] mode, input int rate);
    load_case(name);
    set_readers(mode, rate, 0);
    run_to_end();
    final_sweep();
    check_counters();
  endtask

  task automatic test_sustained();
    real figure;
    longint span;
    load_case("sustained");
    set_readers(WALK_LATEST, 1024, 0);
    run_to_end();
    span = u_source.last_beat_cycle - u_source.window_first_cycle + 1;
    figure = real'(u_source.window_llrs) / (real'(span) * period_ns);
    $display("sustained: %0d beats accepted in %0d cycles, %0d cycles after the first block",
             u_source.beats, u_source.last_beat_cycle - u_source.first_beat_cycle + 1, span);
    final_sweep();
    check_counters();
    $display("FIGURE gllr_per_s %0.3f", figure);
    if (figure < TARGET_GLLR_PER_S) begin
      fail($sformatf("sustained throughput %0.3f G LLR/s, below the target of %0.1f", figure, TARGET_GLLR_PER_S));
    end
  endtask

  task automatic wait_completed(input int count);
    while (!case_finished() && u_scoreboard.completed < count) begin
      @(negedge clk);
    end
  endtask

  // Decoders on one bank of the half being combined for busy cycles, which backs the packets
  // up, then 32 cycles on the two banks in turn, swapped every 1 to 4 cycles. When the swap
  // period matches the engine's delay from read to write, a packet's bank is free for its
  // read and busy for its write, so the backed-up packets' writes go through the buffer.
  task automatic one_bank_reads(input logic [7:0] slices, input int busy, input int until_completed);
    int burst;
    int run;
    burst = 0;
    one_bank_slices = slices;
    one_bank_rate = 1024;
    while (!case_finished() && u_scoreboard.completed < until_completed) begin
      run = 1 + burst % 4;
      for (int step = 0; step < busy + 32 && !case_finished(); step++) begin
        bank_parity = burst % 2 ^ (step < busy ? 0 : ((step - busy) / run) % 2);
        @(negedge clk);
      end
      burst++;
    end
    one_bank_slices = '0;
  endtask

  // Decoders on the two banks of the half being combined in turn, 8 and 9 cycles on each, so
  // that the phase against the engine slips by one cycle every period. In the right phase a
  // group of packets on one bank is read while the decoder holds the other bank, and their
  // writes meet the decoder, which fills the write buffer.
  task automatic square_bank_reads(input int until_completed);
    int step;
    step = 0;
    one_bank_slices = '1;
    one_bank_rate = 1024;
    while (!case_finished() && u_scoreboard.completed < until_completed) begin
      bank_parity = step % 17 >= 8;
      step++;
      @(negedge clk);
    end
    one_bank_slices = '0;
  endtask

  // Decoders on the two banks of the half being combined in turn, three cycles on each. Three
  // cycles is the engine's delay from read to write, so every packet is read while its bank is
  // free and written while the decoder holds it, and every write reaches its bank from the
  // write buffer.
  task automatic buffered_writes(input int until_completed);
    int step;
    step = 0;
    one_bank_slices = '1;
    one_bank_rate = 1024;
    while (!case_finished() && u_scoreboard.completed < until_completed) begin
      bank_parity = step % 6 >= 3;
      step++;
      @(negedge clk);
    end
    one_bank_slices = '0;
  endtask

  // Decoders on bank 2h + p of the half being combined, with p running 1, 1, 0, 0, 0, 1, 0, 0,
  // 0, 0. Packets for bank 2h read in the first two cycles are written while the decoder holds
  // that bank and wait in the write buffer. A packet for bank 2h + 1 written in the single cycle
  // on its bank waits behind them, and the next packet for its word is written while the
  // decoder is back on bank 2h, so it must not reach the bank ahead of the buffered one.
  task automatic lone_bank_swaps();
    logic [9:0] parity;
    int step;
    parity = 10'b00001_00011;
    step = 0;
    one_bank_slices = '1;
    one_bank_rate = 1024;
    while (!case_finished()) begin
      bank_parity = parity[step % 10];
      step++;
      @(negedge clk);
    end
    one_bank_slices = '0;
  endtask

  // the last two blocks of the case wait for their own phases
  task automatic test_conflict();
    longint waits_before;
    int held;
    load_case("conflict");
    held = u_source.blocks - 2;
    u_source.desc_limit = held;
    set_readers(WALK_COMBINING, 1024, 0);
    fork
      run_to_end();
      begin
        wait_completed(held / 3);
        $display("cycle %0d: every decoder on one bank of the half being combined", cycle);
        waits_before = llr_waits;
        one_bank_reads('1, 48, 2 * held / 3);
        $display("cycle %0d: LLR port held for %0d cycles during the bank reads, longest %0d", cycle,
                 llr_waits - waits_before, llr_wait_longest);

        set_readers(RANDOM_COMBINING, 1024, 0);
        $display("cycle %0d: random reads of the half being combined", cycle);

        wait_completed(held - 1);
        waits_before = llr_waits;
        $display("cycle %0d: decoders alternate between the banks of the half being combined", cycle);
        square_bank_reads(held);
        $display("cycle %0d: LLR port held for %0d cycles during the alternating reads", cycle, llr_waits - waits_before);

        wait_completed(held);
        $display("cycle %0d: decoders swap banks every three cycles, every write goes through the buffer", cycle);
        u_source.desc_limit = held + 1;
        buffered_writes(held + 1);

        wait_completed(held + 1);
        $display("cycle %0d: decoders on the half's second bank for single cycles", cycle);
        u_source.desc_limit = u_source.blocks;
        lone_bank_swaps();
      end
    join
    $display("conflict: %0d reads while combining, %0d matched a value inside the block",
             u_scoreboard.combining_reads, u_scoreboard.history_matches);
    if (u_scoreboard.combining_reads == 0) begin
      fail("no read met a block being combined");
    end
    final_sweep();
    check_counters();
  endtask

  task automatic test_smallzc();
    longint span;
    test_case("smallzc", WALK_LATEST, 512);
    span = u_source.last_beat_cycle - u_source.first_beat_cycle + 1;
    $display("smallzc: %0.2f LLRs per cycle (%0d LLRs, %0d cycles)", real'(u_source.total_llrs) / real'(span),
             u_source.total_llrs, span);
  endtask

  // Four slices' decoders on one bank while short and long blocks alternate, so that their slot
  // pools fill and the other slices finish later blocks first. The case runs three times
  // without a reset to take the tokens of every block through every token entry.
  task automatic test_order();
    load_case("order");
    set_readers(WALK_LATEST, 512, 0);
    u_source.beat_rate = 768;
    for (int pass = 0; pass < 3; pass++) begin
      // reads made while the last block was outstanding are answered before the rewind
      if (pass > 0) begin
        cycles(8);
        u_scoreboard.rewind();
        u_source.restart();
      end
      fork
        run_to_end();
        one_bank_reads(8'b0010_1011, 96, u_source.blocks);
      join
      $display("cycle %0d: pass %0d of the order case done, LLR port held for %0d cycles, longest %0d",
               cycle, pass, llr_waits, llr_wait_longest);
    end
    u_source.beat_rate = 1024;
    final_sweep();
    check_counters();
  endtask

  // A rejected block into half 1 completes last, then a core reset, so that both completion
  // flags are 1 until the reset. Then a core reset in mid-traffic, and the case again from its
  // start.
  task automatic test_core_reset();
    logic [71:0] status;
    longint released;
    load_case("illegal");
    set_readers(WALK_LATEST, 1024, 0);
    u_source.desc_limit = 6;
    u_source.running = 1;
    deadline = cycle + 4000;
    while (u_scoreboard.completed < 6) begin
      @(negedge clk);
    end
    u_source.running = 0;
    cycles(8);
    if (!dec_done_error || !dec_done_half) begin
      fail($sformatf("dec_done_half %0d dec_done_error %0d after a rejected block into half 1", dec_done_half, dec_done_error));
    end
    core_reset(12);
    wait_core_ready();
    cycles(4);
    $display("cycle %0d: core reset after a rejected block, dec_done_half %0d dec_done_error %0d", cycle, dec_done_half, dec_done_error);
    u_source.desc_limit = 256;

    load_case("short");
    u_source.restart();
    ring_write(1, 1, 0, "control before the core reset");
    set_readers(WALK_LATEST, 1024, 0);
    u_source.beat_rate = 512;
    u_source.running = 1;
    deadline = cycle + 8 * u_source.beats + 2000;
    wait (u_source.next_beat >= u_source.beats / 3);

    core_reset_enter();
    u_source.restart();
    $display("cycle %0d: core in reset, traffic restarted from the first block", cycle);
    cycles(12);
    rst_n = 1;
    released = cycle;
    desc_ready_rise = -1;
    u_source.beat_rate = 1024;
    wait_core_ready();
    cycles(2);
    $display("cycle %0d: desc_ready rose %0d cycles after rst_n, first descriptor taken in cycle %0d",
             cycle, desc_ready_rise - released, u_source.first_desc_cycle);
    if (u_source.first_desc_cycle != desc_ready_rise) begin
      fail("first descriptor not taken in the first cycle that desc_ready was high");
    end

    run_to_end();
    final_sweep();
    ring_read(status, "control after the core reset");
    ring_write(1, 0, 0, "control restored");
  endtask

  // ring reset in mid-traffic, with the core running on
  task automatic test_ring_reset();
    logic [71:0] status;
    logic [63:0] counters;
    int beats_before;
    load_case("short");
    ring_write(1, 1, 0, "non-default control");
    snapshot_raise(counters, "non-default control read back");
    set_readers(WALK_LATEST, 512, 0);
    u_source.beat_rate = 128;
    u_source.running = 1;
    deadline = cycle + 16 * u_source.beats + 4000;
    wait (u_source.next_beat >= u_source.beats / 4);

    u_source.beat_rate = 1024;
    beats_before = u_source.next_beat;
    ring_reset(4);
    $display("cycle %0d: ring reset released", cycle);
    ring_read(status, "first access after the ring reset");
    ring_read(status, "second access after the ring reset");
    if (status[67] || status[63:0] != 0) begin
      fail($sformatf("status %h after the ring reset", status));
    end
    if (u_source.next_beat == beats_before) begin
      fail("no beat taken while the ring was reset");
    end
    run_to_end();
    final_sweep();
  endtask

  // core reset while a snapshot request is outstanding
  task automatic test_snapshot_reset();
    logic [71:0] status;
    logic [63:0] counters;
    logic [63:0] held;
    logic [63:0] first;
    load_case("short");
    set_readers(WALK_LATEST, 512, 0);
    run_to_end();
    cycles(20);
    held = expected_counters(0);
    snapshot_raise(counters, "snapshot after the case");
    if (counters != held) begin
      fail($sformatf("snapshot %s, expected %s", counter_text(counters), counter_text(held)));
    end
    snapshot_lower("snapshot after the case");

    // reset before the acknowledge reaches the ring
    deadline = cycle + 20000;
    ring_write(1, 0, 1, "request before a core reset");
    core_reset_enter();
    cycles(40);
    ring_read(status, "core in reset");
    if (!status[68]) begin
      fail("CORE_IN_RESET not set while rst_n is low");
    end
    rst_n = 1;
    wait_core_ready();
    u_ring.idle(3);
    ring_read(status, "after the reset");
    if (status[68]) begin
      fail("CORE_IN_RESET still set after the reset");
    end
    for (int poll = 0; poll < 4 && !status[67]; poll++) begin
      ring_read(status, "acknowledge after the reset");
    end
    first = status[63:0];
    if (!status[67]) begin
      fail("SNAP_ACK did not rise after a reset during the request");
    end else if (first != held && first != 0) begin
      fail($sformatf("snapshot %s was never held by the counters", counter_text(first)));
    end
    $display("cycle %0d: reset before the acknowledge, snapshot %s", cycle, counter_text(first));
    snapshot_lower("lowered after the reset");

    // out-of-range reads give the counters a value that only RANGE holds
    set_readers(RANDOM_ANY, 1024, 1024);
    cycles(5);
    set_readers(IDLE, 0, 0);
    cycles(10);
    held = {16'(range_requests()), 48'd0};

    // reset after the acknowledge
    snapshot_raise(counters, "request before the second reset");
    if (counters != held) begin
      fail($sformatf("snapshot %s, expected %s", counter_text(counters), counter_text(held)));
    end
    core_reset(40);
    wait_core_ready();
    ring_read(status, "acknowledged across the reset");
    if (!status[67] || status[63:0] != held) begin
      fail($sformatf("status %h after a reset behind the acknowledge, expected %s", status, counter_text(held)));
    end
    snapshot_lower("lowered after the second reset");

    // a fresh request sees the cleared counters
    snapshot_raise(counters, "request after the resets");
    if (counters != 0) begin
      fail($sformatf("snapshot %s after a core reset", counter_text(counters)));
    end
    snapshot_lower("final handshake");
    $display("cycle %0d: snapshot handshakes completed across core resets", cycle);
  endtask

  // every ring bit, the enable and clear controls, and the counters after the short case
  task automatic test_ring_regs();
    logic [71:0] pattern;
    logic [71:0] status;
    logic [63:0] counters;
    int taken;
    load_case("short");
    deadline = cycle + 40000;

    ring_deadline();
    u_ring.idle(3);
    pattern = {$urandom, $urandom, $urandom};
    u_ring.access(0, pattern, 0, status);
    if (status != u_ring.control_bits(1, 0, 0)) begin
      fail($sformatf("shift register after reset %h", status));
    end

    // every shift register bit as 0 and as 1, then each control bit written both ways
    u_ring.access(0, ~pattern, 0, status);
    if (status != pattern) begin
      fail($sformatf("shift register returned %h, shifted in %h", status, pattern));
    end
    ring_deadline();
    u_ring.access(0, u_ring.control_bits(0, 1, 0), 1, status);
    if (status != ~pattern) begin
      fail($sformatf("shift register returned %h, shifted in %h", status, ~pattern));
    end
    u_ring.enable = 0;
    u_ring.clear = 1;
    u_ring.snap_req = 0;
    u_ring.access(1, u_ring.control_bits(1, 0, 1), 1, status);
    check_status(status, 3'b010, "write 101");
    if (status[68:67] != 0 || status[63:0] != 0) begin
      fail($sformatf("status after reset %h", status));
    end
    u_ring.enable = 1;
    u_ring.clear = 0;
    u_ring.snap_req = 1;
    ring_write(0, 0, 0, "write 000");
    ring_write(1, 1, 1, "write 111");
    ring_write(0, 0, 0, "write 000 again");
    cycles(20);

    // no descriptor taken while ENABLE is low
    set_readers(RANDOM_ANY, 512, 64);
    u_source.desc_limit = 1;
    u_source.running = 1;
    enable_low = 1;
    cycles(100);
    if (u_source.next_desc != 0) begin
      fail("descriptor taken with ENABLE low");
    end
    enable_low = 0;
    ring_write(1, 0, 0, "enable");

    // ENABLE falling with a block outstanding lets the block complete
    while (u_source.next_desc == 0) begin
      @(negedge clk);
    end
    ring_write(0, 0, 0, "enable dropped");
    cycles(4);
    enable_low = 1;
    u_source.desc_limit = u_source.blocks;
    taken = u_scoreboard.accepted;
    deadline = cycle + 4 * u_source.beats + 2000;
    while (u_scoreboard.completed < taken) begin
      @(negedge clk);
    end
    cycles(20);
    if (u_scoreboard.accepted != taken) begin
      fail("descriptor taken after ENABLE fell");
    end
    $display("cycle %0d: %0d of %0d blocks completed with ENABLE low", cycle, taken, u_source.blocks);
    enable_low = 0;
    ring_write(1, 0, 0, "enable again");
    run_to_end();
    final_sweep();
    check_counters();

    // CLEAR holds every counter at zero
    ring_write(1, 1, 0, "clear");
    snapshot_raise(counters, "counters while cleared");
    if (counters != 0) begin
      fail($sformatf("counters %s while CLEAR is set", counter_text(counters)));
    end
    snapshot_lower("counters while cleared");
    ring_write(1, 0, 0, "clear released");
  endtask

  // The rejects case without a reset in between, until REJECTS reaches 1,024, so that
  // bit 10 of the counter is set when it is read over the ring.
  task automatic test_rejects();
    int per_pass;
    int passes;
    load_case("rejects");
    per_pass = int'(u_scoreboard.counters_mem[1][15:0]);
    if (per_pass == 0) begin
      fail("the rejects case holds no rejected block");
      return;
    end
    passes = (REJECTS_WANTED + per_pass - 1) / per_pass;
    set_readers(WALK_LATEST, 256, 0);
    for (int pass = 0; pass < passes; pass++) begin
      if (pass > 0) begin
        cycles(8);
        u_scoreboard.rewind();
        u_source.restart();
      end
      run_to_end();
    end
    $display("cycle %0d: %0d passes of the rejects case, %0d rejected blocks", cycle, passes, per_pass * passes);
    if (u_scoreboard.expected_counter(1) < REJECTS_WANTED) begin
      fail($sformatf("REJECTS expected at %0d, below %0d", u_scoreboard.expected_counter(1), REJECTS_WANTED));
    end
    final_sweep();
    check_counters();
  endtask

  // blocks that no case holds, placed straight into the source and the scoreboard
  function automatic logic [67:0] descriptor(input bit bg, input int zc, input int qm, input int rv, input int e,
                                            input int ncb, input int filler, input bit new_data, input bit half);
    return {1'b0, bg, 9'(zc), 4'(qm), 2'(rv), 20'(e), 15'(ncb), 14'(filler), new_data, half};
  endfunction

  task automatic own_block(input logic [67:0] fields);
    u_source.desc_mem[0] = fields;
    u_source.blocks = 1;
    u_source.beats = (int'(fields[50:31]) + 15) / 16;
    u_source.total_llrs = longint'(fields[50:31]);
    u_source.window_llrs = u_source.total_llrs;
    u_source.window_first_beat = 0;
    u_source.desc_limit = 1;
    u_source.beat_rate = 1024;
    u_source.restart();
    u_scoreboard.desc_mem[0] = fields;
    u_scoreboard.done_mem[0] = {3'b000, fields[0]};
    u_scoreboard.blocks = 1;
    u_scoreboard.history_entries = 0;
    u_scoreboard.passes = 1;
  endtask

  // 32 LLRs of -3 to 3 meet in each position, so no partial sum clips and the close order
  // does not matter
  function automatic int small_llr(input int g);
    return (g * 13 + g / 5) % 7 - 3;
  endfunction

  // Expected half of a block with new data, F = 0 and rv = 0 (k0 = 0), so that position p is
  // simply k mod Ncb. A sum that would clip fails the test, since the image ignores close order.
  task automatic own_image(input logic [67:0] fields);
    int qm;
    int e;
    int zc;
    int ncb;
    int sums [];
    int column;
    int index;
    logic [255:0] word;
    zc = int'(fields[65:57]);
    qm = int'(fields[56:53]);
    e = int'(fields[50:31]);
    ncb = int'(fields[30:16]);
    if (fields[52:51] != 0 || fields[15:2] != 0 || !fields[1]) begin
      fail("own_image takes only rv 0, F 0 and new data");
    end
    sums = new[ncb];
    for (int g = 0; g < e; g++) begin
      sums[((g % qm) * (e / qm) + g / qm) % ncb] += small_llr(g);
    end

    for (int i = 0; i < 864; i++) begin
      u_scoreboard.image_mem[i] = '0;
    end
    for (int p = 0; p < ncb; p++) begin
      if (sums[p] > 127 || sums[p] < -127) begin
        fail($sformatf("position %0d sums to %0d, which clips", p, sums[p]));
      end
      column = p / zc + 2;
      index = (column % 8) * 108 + (column / 8) * 12 + (p % zc) / 32;
      word = u_scoreboard.image_mem[index];
      word[8 * ((p % zc) % 32) +: 8] = 8'(sums[p]);
      u_scoreboard.image_mem[index] = word;
    end

    u_scoreboard.counters_mem[0] = 1;
    u_scoreboard.counters_mem[1] = 0;
    u_scoreboard.counters_mem[2] = 0;
  endtask

  // Core reset sampled low at exactly one clk edge, 38 beats into a block. Afterwards every word
  // must read zero and the next block must complete, so every register that a block in progress
  // leaves behind has to take that one-cycle reset.
  task automatic test_short_reset();
    logic [67:0] fields;
    logic [95:0] beat;
    logic [63:0] counters;
    logic [63:0] expected;
    int taken;
    int strict_before;
    int errors_before;
    int range_before;
    longint limit;
    bit swept;

    set_readers(IDLE, 0, 0);
    ring_reset(4);
    core_reset(40);
    wait_core_ready();
    range_before = range_requests();

    // block interrupted by the reset
    fields = descriptor(0, 384, 8, 0, 3528, 25344, 0, 1, 0);
    own_block(fields);
    for (int t = 0; t < u_source.beats; t++) begin
      for (int j = 0; j < 16; j++) begin
        case ($urandom_range(2))
          0: beat[6 * j +: 6] = 6'(31);
          1: beat[6 * j +: 6] = 6'(-31);
          default: beat[6 * j +: 6] = 6'(-32);
        endcase
      end
      u_source.llr_mem[t] = beat;
    end
    deadline = cycle + 2000;
    u_source.running = 1;
    taken = 0;
    while (taken < 38) begin
      @(posedge clk);
      if (llr_valid && llr_ready) begin
        taken++;
      end
    end

    // low just after the edge of the 38th beat, high just after the next edge
    #(period_ns / 4.0);
    rst_n = 0;
    u_source.running = 0;
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1;
    $display("cycle %0d: rst_n sampled low at one edge after %0d beats of %0d", cycle, taken, u_source.beats);

    // sweep of both halves, the first requests in cycle 4 after the release
    repeat (4) @(posedge clk);
    #(period_ns / 4.0);
    if (reset_history != 8'b0001_0000) begin
      fail($sformatf("rst_n sampled as %b over the last eight edges, not low at exactly one", reset_history));
    end
    u_scoreboard.clear();
    strict_before = u_scoreboard.strict_reads;
    errors_before = u_scoreboard.errors;
    for (int s = 0; s < 8; s++) begin
      start_sweep_of(s);
    end
    set_readers(SWEEP, 0, 0);
    swept = 0;
    while (!swept) begin
      @(negedge clk);
      swept = 1;
      for (int s = 0; s < 8; s++) begin
        swept &= reader_swept[s];
      end
    end
    set_readers(IDLE, 0, 0);
    cycles(6);
    if (u_scoreboard.strict_reads - strict_before != 2 * 864) begin
      fail($sformatf("sweep after the short reset compared %0d words, not %0d", u_scoreboard.strict_reads - strict_before, 2 * 864));
    end
    if (u_scoreboard.errors != errors_before) begin
      fail($sformatf("%0d words did not read zero after the short reset", u_scoreboard.errors - errors_before));
    end
    $display("cycle %0d: both halves read back after the short reset, %0d nonzero words", cycle,
             u_scoreboard.errors - errors_before);

    // every stream opens a slot in every beat, and all eight meet in one word
    fields = descriptor(1, 2, 8, 0, 3200, 100, 0, 1, 0);
    own_block(fields);
    own_image(fields);
    for (int t = 0; t < u_source.beats; t++) begin
      for (int j = 0; j < 16; j++) begin
        beat[6 * j +: 6] = 6'(small_llr(16 * t + j));
      end
      u_source.llr_mem[t] = beat;
    end
    limit = cycle + 9000;
    deadline = limit + 1000;
    u_source.running = 1;
    while (!case_finished() && cycle < limit) begin
      @(negedge clk);
    end
    u_source.running = 0;
    if (!case_finished()) begin
      fail($sformatf("block after the short reset not done in 9000 cycles: %0d descriptors and %0d of %0d beats taken, %0d done",
                     u_scoreboard.accepted, u_source.next_beat, u_source.beats, u_scoreboard.completed));
      return;
    end
    $display("cycle %0d: block after the short reset done, %0d beats from cycle %0d", cycle, u_source.beats,
             u_source.first_beat_cycle);
    final_sweep();

    expected = expected_counters(range_requests() - range_before);
    snapshot_raise(counters, "counters after the short reset");
    if (counters != expected) begin
      fail($sformatf("counters %s, expected %s", counter_text(counters), counter_text(expected)));
    end
    snapshot_lower("counters after the short reset");
  endtask

  task automatic run_test(input string name);
    $display("cycle %0d: test %s", cycle, name);
    case (name)
      "sustained": test_sustained();
      "conflict": test_conflict();
      "aligned": test_case("aligned", WALK_LATEST, 512);
      "qm6": test_case("qm6", WALK_LATEST, 512);
      "smallzc": test_smallzc();
      "newdata": test_case("newdata", WALK_LATEST, 512);
      "illegal": test_case("illegal", WALK_LATEST, 512);
      "rejects": test_rejects();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "snapshot_reset": test_snapshot_reset();
      "ring_regs": test_ring_regs();
      "order": test_order();
      "short_reset": test_short_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // tests chained in one run (+test=illegal,rejects) start from a core reset
  task automatic next_test();
    set_readers(IDLE, 0, 0);
    cycles(8);
    core_reset(12);
    wait_core_ready();
    u_source.restart();
    u_source.desc_limit = 256;
    u_source.beat_rate = 1024;
  endtask

  initial begin
    int first;
    llr_valid = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "sustained";
    end
    if ($value$plusargs("cases=%s", case_dir)) begin
      $display("cases from %s", case_dir);
    end

    // power-on reset of both domains
    repeat (4) @(negedge ring_clk);
    ring_rst_n = 1;
    cycles(20);
    rst_n = 1;
    cycles(CORE_RESET_DELAY + 1);
    check_enable = 1;
    ring_hold = 1;
    wait_core_ready();
    $display("cycle %0d: out of reset, test %s", cycle, test_name);

    first = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        if (first > 0) begin
          next_test();
        end
        run_test(test_name.substr(first, i - 1));
        first = i + 1;
      end
    end

    cycles(10);
    $display("cycle %0d: %0d reads compared with an image, %0d while combining, %0d out of range",
             cycle, u_scoreboard.strict_reads, u_scoreboard.combining_reads, u_scoreboard.range_reads);
    if (total_errors() != 0) begin
      $display("BENCH FAIL: %0d errors", total_errors());
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
