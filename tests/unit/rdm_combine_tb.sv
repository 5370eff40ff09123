`timescale 1ns / 1ps

module rdm_combine_tb;

  import rdm_pkg::*;

  localparam int WORDS = 2 * HALF_WORDS;
  localparam int HISTORY_DEPTH = 1024;

  typedef struct packed {
    logic [1:0] kind;
    logic half;
    logic fresh;
    logic [3:0] col;
    logic [3:0] word;
    logic [WORD_LANES*LLR_WIDTH-1:0] llr;
    logic [WORD_LANES-1:0] mask;
  } item_t;

  typedef struct packed {
    int due;
    logic out_of_range;
    logic [8:0] address;
  } request_t;

  // decoder modes
  localparam int DEC_OFF = 0;
  localparam int DEC_RANDOM = 1;
  localparam int DEC_BANK = 2;
  localparam int DEC_HALF = 3;
  localparam int DEC_RANGE = 4;
  localparam int DEC_BURSTS = 5;
  localparam int DEC_CHASE = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic pkt_valid = 1'b0;
  logic pkt_ready;
  logic [1:0] pkt_kind = '0;
  logic pkt_half = 1'b0;
  logic pkt_new = 1'b0;
  logic [3:0] pkt_col = '0;
  logic [3:0] pkt_word = '0;
  logic [WORD_LANES*LLR_WIDTH-1:0] pkt_llr = '0;
  logic [WORD_LANES-1:0] pkt_mask = '0;
  logic dec_req_valid = 1'b0;
  logic dec_req_half = 1'b0;
  logic [3:0] dec_req_col = '0;
  logic [3:0] dec_req_word = '0;
  logic dec_rd_valid;
  logic [WORD_BITS-1:0] dec_rd_data;
  logic done;
  logic saturated;
  logic range_error;

  rdm_combine dut (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .pkt_valid (pkt_valid),
    .pkt_ready (pkt_ready),
    .pkt_kind (pkt_kind),
    .pkt_half (pkt_half),
    .pkt_new (pkt_new),
    .pkt_col (pkt_col),
    .pkt_word (pkt_word),
    .pkt_llr (pkt_llr),
    .pkt_mask (pkt_mask),
    .dec_req_valid (dec_req_valid),
    .dec_req_half (dec_req_half),
    .dec_req_col (dec_req_col),
    .dec_req_word (dec_req_word),
    .dec_rd_valid (dec_rd_valid),
    .dec_rd_data (dec_rd_data),
    .done (done),
    .saturated (saturated),
    .range_error (range_error)
  );

  always #5 clk = !clk;

  // test state
  int unsigned seed = 32'h1ce_f1e1d;
  int cycle = 0;
  int errors = 0;
  item_t items [$];
  request_t requests [$];
  int range_due [$];
  int bubble_percent = 0;
  int bubble_pattern = -1;
  int dec_mode = DEC_OFF;
  int dec_bank = 0;
  int burst_left = 0;
  logic burst_on = 1'b0;
  logic write_held = 1'b0;
  int chase_percent = 0;

  // sequential reference in close order
  logic [WORD_BITS-1:0] ref_mem [WORDS];
  logic ref_valid [WORDS];
  logic [WORD_BITS-1:0] history [WORDS][HISTORY_DEPTH];
  int history_count [WORDS];
  int history_seen [WORDS];
  logic [WORD_BITS-1:0] snapshot_mem [$];
  logic snapshot_valid [$];
  int expected_saturated = 0;
  int expected_done = 0;
  int positive_clips = 0;
  int negative_clips = 0;
  int seen_saturated = 0;
  int seen_done = 0;
  int seen_range = 0;
  int reads_checked = 0;
  int packets_combined = 0;

  // coverage of the hazards
  int cover_follow = 0;
  int cover_buffer_forward = 0;
  int cover_fetch_forward = 0;
  int cover_buffer_two = 0;
  int cover_buffer_full = 0;
  int cover_read_refused = 0;
  int cover_write_refused = 0;
  int cover_clear_waits = 0;

  function automatic int unsigned random_next();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_next() % int'(limit));
  endfunction

  function automatic int index_of(logic half, logic [3:0] col, logic [3:0] word);
    return int'(half) * HALF_WORDS + int'(col) * COL_WORDS + int'(word);
  endfunction

  function automatic logic [WORD_BITS-1:0] bank_word(int half, int col, int word);
    int bank;
    int line;
    bank = 2 * half + ((col ^ word) & 1);
    line = 6 * col + word / 2;
    case (bank)
      0: return dut.g_bank[0].u_bank.u_ram.mem[line];
      1: return dut.g_bank[1].u_bank.u_ram.mem[line];
      2: return dut.g_bank[2].u_bank.u_ram.mem[line];
      default: return dut.g_bank[3].u_bank.u_ram.mem[line];
    endcase
  endfunction

  function automatic logic [SOFT_WIDTH-1:0] saturate(int value);
    if (value > 127) begin
      return 8'h7f;
    end
    if (value < -128) begin
      return 8'h80;
    end
    return SOFT_WIDTH'(value);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic history_add(int index, logic [WORD_BITS-1:0] value);
    if (history_count[index] == HISTORY_DEPTH) begin
      fail("testbench history full");
    end else begin
      history[index][history_count[index]] = value;
      history_count[index]++;
    end
  endtask

  task automatic reference_reset();
    for (int index = 0; index < WORDS; index++) begin
      ref_valid[index] = 1'b0;
      ref_mem[index] = '0;
      history[index][0] = '0;
      history_count[index] = 1;
      history_seen[index] = 0;
    end
    snapshot_mem.delete();
    snapshot_valid.delete();
  endtask

  task automatic reference_apply(item_t item);
    int index;
    int sum;
    logic [WORD_BITS-1:0] value;
    logic clipped;
    if (item.kind == KIND_FIRST && item.fresh) begin
      for (int local_index = 0; local_index < HALF_WORDS; local_index++) begin
        index = int'(item.half) * HALF_WORDS + local_index;
        ref_valid[index] = 1'b0;
        history_add(index, '0);
      end
    end else if (item.kind == KIND_LAST) begin
      expected_done++;
      for (index = 0; index < WORDS; index++) begin
        snapshot_mem.push_back(ref_mem[index]);
        snapshot_valid.push_back(ref_valid[index]);
      end
    end else if (item.kind == KIND_PACKET) begin
      index = index_of(item.half, item.col, item.word);
      value = ref_valid[index] ? ref_mem[index] : '0;
      clipped = 1'b0;
      for (int lane = 0; lane < WORD_LANES; lane++) begin
        if (item.mask[lane]) begin
          sum = int'($signed(value[lane*8 +: 8])) + int'($signed(item.llr[lane*6 +: 6]));
          if (sum > 127) begin
            positive_clips++;
            clipped = 1'b1;
          end
          if (sum < -128) begin
            negative_clips++;
            clipped = 1'b1;
          end
          value[lane*8 +: 8] = saturate(sum);
        end
      end
      if (clipped) begin
        expected_saturated++;
      end
      ref_mem[index] = value;
      ref_valid[index] = 1'b1;
      history_add(index, value);
      packets_combined++;
    end
  endtask

  function automatic item_t make_packet(logic half, int col, int word, int density, int mode);
    item_t item;
    item.kind = KIND_PACKET;
    item.half = half;
    item.fresh = 1'b0;
    item.col = 4'(col);
    item.word = 4'(word);
    for (int lane = 0; lane < WORD_LANES; lane++) begin
      item.mask[lane] = random_below(100) < density;
      case (mode)
        1: item.llr[lane*6 +: 6] = 6'sd31;
        2: item.llr[lane*6 +: 6] = -6'sd32;
        default: item.llr[lane*6 +: 6] = 6'(random_next());
      endcase
    end
    if (item.mask == '0) begin
      item.mask[random_below(WORD_LANES)] = 1'b1;
    end
    return item;
  endfunction

  function automatic item_t make_token(logic [1:0] kind, logic half, logic fresh);
    item_t item;
    item = '0;
    item.kind = kind;
    item.half = half;
    item.fresh = fresh;
    return item;
  endfunction


  // greedy match of a read against the word's history in close order
  task automatic check_read(request_t request);
    int index;
    logic found;
    if (request.out_of_range) begin
      if (dec_rd_data != '0) begin
        fail("out-of-range read returned data");
      end
      return;
    end
    index = int'(request.address[8]) * HALF_WORDS + int'(request.address[7:4]) * COL_WORDS + int'(request.address[3:0]);
    found = 1'b0;
    for (int position = history_seen[index]; position < history_count[index]; position++) begin
      if (!found && history[index][position] == dec_rd_data) begin
        history_seen[index] = position;
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("read of word %0d returned a value outside its history: %h, reference %h (valid %0d, %0d values)", index, dec_rd_data[63:0], ref_mem[index][63:0], ref_valid[index], history_count[index]));
    end
    reads_checked++;
  endtask

  task automatic check_snapshot();
    logic [WORD_BITS-1:0] value;
    logic valid;
    for (int index = 0; index < WORDS; index++) begin
      value = snapshot_mem.pop_front();
      valid = snapshot_valid.pop_front();
      if (dut.u_valid_bits.bits[index / HALF_WORDS][(index % HALF_WORDS) / COL_WORDS][index % COL_WORDS] != valid) begin
        fail($sformatf("valid bit of word %0d wrong at done", index));
      end else if (valid && bank_word(index / HALF_WORDS, (index % HALF_WORDS) / COL_WORDS, index % COL_WORDS) != value) begin
        fail($sformatf("bank word %0d wrong at done", index));
      end
    end
  endtask

  task automatic sample_coverage();
    int entries;
    entries = int'(dut.buffer_valid[0]) + int'(dut.buffer_valid[1]) + int'(dut.buffer_valid[2]);
    if (dut.add_valid && dut.add_follows) begin
      cover_follow++;
    end
    for (int entry = 0; entry < 3; entry++) begin
      if (dut.add_valid && !dut.add_follows && dut.buffer_valid[entry] && dut.buffer_address[entry] == dut.add_address) begin
        cover_buffer_forward++;
      end
    end
    if (dut.fetch_valid && ((dut.buffer_retire && dut.buffer_address[0] == dut.fetch_address) || (dut.write_direct && dut.write_address == dut.fetch_address))) begin
      cover_fetch_forward++;
    end
    if (entries >= 2) begin
      cover_buffer_two++;
    end
    if (entries == 3 && dut.write_valid && !dut.write_direct && !dut.buffer_retire) begin
      fail("write refused with the write buffer full");
    end
    if (entries == 3) begin
      cover_buffer_full++;
    end
    if (dut.issue_packet && !dut.read_grant && dut.dec_access && dut.dec_bank == dut.issue_bank) begin
      cover_read_refused++;
    end
    if (dut.write_valid && !dut.write_direct && dut.dec_access && dut.dec_bank == dut.write_bank) begin
      cover_write_refused++;
    end
    if (dut.issue_valid && dut.issue_kind == KIND_FIRST && dut.issue_new && dut.pending != 0) begin
      cover_clear_waits++;
    end
  endtask

  task automatic drive_decoder();
    int col;
    int word;
    logic half;
    logic active;
    request_t request;
    active = 1'b0;
    half = 1'b0;
    col = 0;
    word = 0;
    case (dec_mode)
      DEC_RANDOM, DEC_RANGE: begin
        active = random_below(100) < 60;
        half = 1'(random_next());
        col = random_below(LOCAL_COLS);
        word = random_below(COL_WORDS);
        if (random_below(100) < (dec_mode == DEC_RANGE ? 40 : 5)) begin
          col = random_below(16);
          word = 12 + random_below(4);
          if (random_below(2) == 1) begin
            col = 9 + random_below(7);
            word = random_below(16);
          end
        end
      end
      DEC_BANK, DEC_BURSTS: begin
        if (dec_mode == DEC_BURSTS) begin
          if (burst_left == 0) begin
            burst_on = !burst_on;
            burst_left = burst_on ? 2 + random_below(7) : 1 + random_below(4);
          end
          burst_left--;
        end
        active = dec_mode == DEC_BANK || burst_on;
        half = 1'(dec_bank >> 1);
        col = random_below(LOCAL_COLS);
        word = random_below(COL_WORDS);
        if (((col ^ word) & 1) != (dec_bank & 1)) begin
          word = word ^ 1;
        end
      end
      // grow the write buffer: hold its oldest entry while the next write is blocked, else refuse the next write
      DEC_CHASE: begin
        active = 1'b1;
        write_held = 1'b0;
        for (int entry = 0; entry < 3; entry++) begin
          if (dut.buffer_valid[entry] && dut.buffer_bank[entry] == dut.write_bank) begin
            write_held = 1'b1;
          end
        end
        if (random_below(100) >= chase_percent) begin
          dec_bank = 2 * (dec_bank >> 1) + random_below(2);
        end else if (dut.buffer_valid[0] && (!dut.write_valid || write_held || dut.write_bank == dut.buffer_bank[0])) begin
          dec_bank = int'(dut.buffer_bank[0]);
        end else if (dut.write_valid) begin
          dec_bank = int'(dut.write_bank);
        end else if (dut.buffer_valid[0]) begin
          dec_bank = int'(dut.buffer_bank[0]);
        end else if (dut.add_valid) begin
          dec_bank = int'(dut.add_bank);
        end
        half = 1'(dec_bank >> 1);
        col = random_below(LOCAL_COLS);
        word = random_below(COL_WORDS);
        if (((col ^ word) & 1) != (dec_bank & 1)) begin
          word = word ^ 1;
        end
      end
      DEC_HALF: begin
        active = 1'b1;
        half = 1'(dec_bank >> 1);
        col = random_below(LOCAL_COLS);
        word = random_below(COL_WORDS);
      end
      default: begin
      end
    endcase
    dec_req_valid = active;
    dec_req_half = half;
    dec_req_col = 4'(col);
    dec_req_word = 4'(word);
    if (active && rst_n) begin
      request.due = cycle + 2;
      request.out_of_range = col >= LOCAL_COLS || word >= COL_WORDS;
      request.address = {half, 4'(col), 4'(word)};
      requests.push_back(request);
      if (col >= LOCAL_COLS || word >= COL_WORDS) begin
        range_due.push_back(cycle + 1);
      end
    end
  endtask

  task automatic drive_packet();
    logic bubble;
    item_t item;
    if (bubble_pattern >= 0) begin
      bubble = (cycle % (bubble_pattern + 1)) != 0;
    end else begin
      bubble = random_below(100) < bubble_percent;
    end
    if (items.size() == 0 || bubble || !rst_n) begin
      pkt_valid = 1'b0;
      return;
    end
    item = items[0];
    pkt_valid = 1'b1;
    pkt_kind = item.kind;
    pkt_half = item.half;
    pkt_new = item.fresh;
    pkt_col = item.col;
    pkt_word = item.word;
    pkt_llr = item.llr;
    pkt_mask = item.mask;
  endtask

  // one clock: settle the transfer, check the outputs, drive the next inputs
  task automatic step();
    logic take;
    take = pkt_valid && pkt_ready && rst_n;
    @(posedge clk);
    #1;
    cycle++;
    if (take) begin
      reference_apply(items.pop_front());
    end

    if (dec_rd_valid) begin
      if (requests.size() == 0 || requests[0].due != cycle) begin
        fail("unexpected decoder read response");
      end else begin
        check_read(requests.pop_front());
      end
    end
    if (requests.size() != 0 && requests[0].due <= cycle) begin
      fail("decoder read response missing or late");
      void'(requests.pop_front());
    end
    if (range_error) begin
      seen_range++;
      if (range_due.size() == 0 || range_due[0] != cycle) begin
        fail("unexpected range error pulse");
      end else begin
        void'(range_due.pop_front());
      end
    end
    if (range_due.size() != 0 && range_due[0] < cycle) begin
      fail("range error pulse missing");
      void'(range_due.pop_front());
    end
    if (saturated) begin
      seen_saturated++;
    end
    if (done) begin
      seen_done++;
      if (seen_done > expected_done) begin
        fail("done without a last token");
      end else begin
        check_snapshot();
      end
    end
    sample_coverage();

    drive_packet();
    drive_decoder();
  endtask

  task automatic drain();
    int limit;
    dec_mode = DEC_OFF;
    bubble_percent = 0;
    bubble_pattern = -1;
    limit = cycle + 2000;
    while ((items.size() != 0 || dut.issue_valid || dut.skid_valid || dut.pending != 0 || requests.size() != 0) && cycle < limit) begin
      step();
    end
    repeat (3) step();
    if (cycle >= limit) begin
      fail("engine did not drain");
    end
  endtask

  // read every word through the decoder port with the engine idle
  task automatic scan_all();
    logic [WORD_BITS-1:0] expected;
    int index;
    for (index = 0; index <= WORDS; index++) begin
      dec_req_valid = index < WORDS;
      dec_req_half = 1'(index / HALF_WORDS);
      dec_req_col = 4'((index % HALF_WORDS) / COL_WORDS);
      dec_req_word = 4'(index % COL_WORDS);
      @(posedge clk);
      #1;
      cycle++;
      if (index >= 1) begin
        if (!dec_rd_valid) begin
          fail("scan read without response");
        end
        expected = ref_valid[index - 1] ? ref_mem[index - 1] : '0;
        if (dec_rd_data != expected) begin
          fail($sformatf("scan read of word %0d differs from the reference", index - 1));
        end
        reads_checked++;
      end
    end
    dec_req_valid = 1'b0;
    step();
    step();
  endtask

  task automatic add_block(logic half, logic fresh, int packets, int density, int spread);
    int col;
    int word;
    items.push_back(make_token(KIND_FIRST, half, fresh));
    for (int count = 0; count < packets; count++) begin
      col = random_below(spread > LOCAL_COLS ? LOCAL_COLS : spread);
      word = random_below(COL_WORDS);
      items.push_back(make_packet(half, col, word, density, 0));
    end
    items.push_back(make_token(KIND_LAST, half, 1'b0));
  endtask

  task automatic run_until_empty(int limit);
    int stop;
    stop = cycle + limit;
    while (items.size() != 0 && cycle < stop) begin
      step();
    end
  endtask

  // fill the rams with a pattern, so unmasked power-up content would show
  initial begin
    for (int line = 0; line < BANK_LINES; line++) begin
      dut.g_bank[0].u_bank.u_ram.mem[line] = {8{32'hdead_beef}};
      dut.g_bank[1].u_bank.u_ram.mem[line] = {8{32'hdead_beef}};
      dut.g_bank[2].u_bank.u_ram.mem[line] = {8{32'hdead_beef}};
      dut.g_bank[3].u_bank.u_ram.mem[line] = {8{32'hdead_beef}};
    end
  end

  initial begin
    reference_reset();
    rst_n = 1'b0;
    repeat (4) step();
    rst_n = 1'b1;
    step();

    // random blocks in both halves, decoder reading anywhere
    dec_mode = DEC_RANDOM;
    bubble_percent = 30;
    for (int block = 0; block < 8; block++) begin
      add_block(1'(block), 1'(random_below(2)), 40, 20 + random_below(80), 9);
    end
    run_until_empty(4000);
    drain();
    scan_all();

    // same word back to back, with every gap from 0 to 3 cycles
    for (int gap = 0; gap < 4; gap++) begin
      bubble_pattern = gap;
      dec_mode = gap % 2 == 0 ? DEC_HALF : DEC_OFF;
      dec_bank = 0;
      items.push_back(make_token(KIND_FIRST, 1'b0, 1'b0));
      for (int count = 0; count < 60; count++) begin
        case (count % 4)
          0: items.push_back(make_packet(1'b0, 3, 5, 60, 0));
          1: items.push_back(make_packet(1'b0, 3, random_below(2) == 0 ? 5 : 6, 60, 0));
          2: items.push_back(make_packet(1'b0, 4, 6, 60, 0));
          default: items.push_back(make_packet(1'b0, 3, 5, 60, 0));
        endcase
      end
      items.push_back(make_token(KIND_LAST, 1'b0, 1'b0));
      run_until_empty(2000);
    end
    drain();
    scan_all();

    // decoder on one bank, constantly or in bursts, against writes of both banks of the half
    for (int bank = 0; bank < BANKS; bank++) begin
      dec_bank = bank;
      dec_mode = DEC_BURSTS;
      add_block(1'(bank >> 1), 1'b0, 60, 50, 3);
      run_until_empty(3000);
      dec_mode = DEC_BANK;
      add_block(1'(bank >> 1), 1'b0, 30, 50, 2);
      repeat (40) step();
      dec_mode = DEC_HALF;
      run_until_empty(3000);
    end
    drain();
    scan_all();

    // more refused writes than buffer entries, unless reads wait for a reserved entry
    for (int round = 0; round < 16; round++) begin
      dec_mode = DEC_CHASE;
      chase_percent = 100 - 10 * (round % 4);
      add_block(1'(round % 2), 1'b0, 24, 40, 9);
      repeat (40) step();
      dec_mode = DEC_OFF;
      run_until_empty(1000);
    end
    drain();
    scan_all();

    // new-data tokens behind writes still pending, with and without a last token ahead
    for (int round = 0; round < 6; round++) begin
      dec_bank = 2 * (round % 2) + random_below(2);
      dec_mode = DEC_BURSTS;
      items.push_back(make_token(KIND_FIRST, 1'(round % 2), 1'b0));
      for (int count = 0; count < 12; count++) begin
        items.push_back(make_packet(1'(round % 2), random_below(2), random_below(4), 70, 0));
      end
      if (round >= 3) begin
        items.push_back(make_token(KIND_LAST, 1'(round % 2), 1'b0));
      end
      items.push_back(make_token(KIND_FIRST, 1'(round % 2), 1'b1));
      for (int count = 0; count < 12; count++) begin
        items.push_back(make_packet(1'(round % 2), random_below(2), random_below(4), 30, 0));
      end
      items.push_back(make_token(KIND_LAST, 1'(round % 2), 1'b0));
      run_until_empty(2000);
    end
    drain();
    scan_all();

    // saturation both ways, back to back and with gaps
    dec_mode = DEC_OFF;
    items.push_back(make_token(KIND_FIRST, 1'b1, 1'b1));
    for (int count = 0; count < 10; count++) begin
      items.push_back(make_packet(1'b1, 8, 11, 100, 1));
    end
    for (int count = 0; count < 20; count++) begin
      items.push_back(make_packet(1'b1, 8, 11, 100, 2));
    end
    for (int count = 0; count < 10; count++) begin
      items.push_back(make_packet(1'b1, 7, 10, 50, 1 + count % 2));
    end
    items.push_back(make_token(KIND_LAST, 1'b1, 1'b0));
    run_until_empty(1000);
    bubble_pattern = 2;
    items.push_back(make_token(KIND_FIRST, 1'b1, 1'b0));
    for (int count = 0; count < 12; count++) begin
      items.push_back(make_packet(1'b1, 8, 11, 100, 1));
    end
    items.push_back(make_token(KIND_LAST, 1'b1, 1'b0));
    run_until_empty(1000);
    drain();
    scan_all();

    // out-of-range requests mixed with traffic
    dec_mode = DEC_RANGE;
    add_block(1'b0, 1'b1, 40, 50, 9);
    run_until_empty(2000);
    repeat (20) step();
    drain();

    // core reset in the middle of traffic, then everything reads as zero
    dec_mode = DEC_RANDOM;
    add_block(1'b1, 1'b0, 40, 50, 9);
    repeat (25) step();
    rst_n = 1'b0;
    items.delete();
    reference_reset();
    requests.delete();
    range_due.delete();
    expected_done = seen_done;
    expected_saturated = seen_saturated;
    repeat (3) step();
    if (dec_rd_valid || range_error) begin
      fail("decoder answered a request made in reset");
    end
    rst_n = 1'b1;
    dec_mode = DEC_OFF;
    dec_req_valid = 1'b0;
    step();
    step();
    if (dec_rd_valid) begin
      fail("decoder answered a request made in reset");
    end
    scan_all();
    dec_mode = DEC_RANDOM;
    add_block(1'b1, 1'b0, 40, 50, 9);
    run_until_empty(2000);
    drain();
    scan_all();

    if (seen_done != expected_done) begin
      fail($sformatf("done pulses %0d, expected %0d", seen_done, expected_done));
    end
    if (seen_saturated != expected_saturated) begin
      fail($sformatf("saturated pulses %0d, expected %0d", seen_saturated, expected_saturated));
    end
    if (positive_clips == 0 || negative_clips == 0) begin
      fail("saturation not reached both ways");
    end
    if (cover_follow == 0 || cover_buffer_forward == 0 || cover_fetch_forward == 0 || cover_buffer_full == 0 || cover_read_refused == 0 || cover_write_refused == 0 || cover_clear_waits == 0) begin
      fail("a hazard was never reached");
    end

    $display("packets %0d, reads checked %0d, range errors %0d, done %0d, saturated %0d (clipped lanes %0d up, %0d down)",
      packets_combined, reads_checked, seen_range, seen_done, seen_saturated, positive_clips, negative_clips);
    $display("cover: follow %0d, buffer forward %0d, fetch forward %0d, buffer >= 2 %0d, buffer full %0d, read refused %0d, write refused %0d, clear waiting %0d",
      cover_follow, cover_buffer_forward, cover_fetch_forward, cover_buffer_two, cover_buffer_full, cover_read_refused, cover_write_refused, cover_clear_waits);
    if (errors == 0) begin
      $display("PASS rdm_combine_tb, %0d cycles", cycle);
    end else begin
      $display("FAIL rdm_combine_tb, %0d errors", errors);
    end
    $finish;
  end

endmodule
