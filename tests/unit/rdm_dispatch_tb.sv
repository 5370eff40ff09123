module rdm_dispatch_tb;
  import rdm_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = !clk;

  // dut

  logic tag_valid = 1'b0;
  logic tag_ready;
  logic tag_first = 1'b0;
  logic tag_last = 1'b0;
  logic tag_reject = 1'b0;
  logic tag_beat = 1'b0;
  logic tag_half = 1'b0;
  logic tag_new = 1'b0;
  logic [15:0] tag_lane_valid = '0;
  logic [111:0] tag_col = '0;
  logic [63:0] tag_word = '0;
  logic [79:0] tag_lane = '0;
  logic [47:0] tag_stream = '0;
  logic llr_valid = 1'b0;
  logic [95:0] llr_data = '0;
  logic llr_pop;
  logic beat_expected;
  logic [7:0] sts_credit = '0;
  logic block_done = 1'b0;
  logic block_start;
  logic block_half;
  logic block_reject;
  logic [127:0] bc_valid;
  logic [95:0] bc_llr;
  logic [63:0] bc_col;
  logic [63:0] bc_word;
  logic [79:0] bc_lane;
  logic [47:0] bc_stream;
  logic bc_beat;
  logic bc_first;
  logic bc_last;
  logic bc_new;
  logic bc_half;

  rdm_dispatch u_dut (.*);

  // stimulus and expected parts

  typedef struct {
    logic first;
    logic last;
    logic reject;
    logic beat;
    logic half;
    logic is_new;
    logic [15:0] lane_valid;
    logic [111:0] col;
    logic [63:0] word;
    logic [79:0] lane;
    logic [47:0] stream;
  } tag_t;

  typedef struct {
    logic [127:0] valid;
    logic [63:0] col;
    logic [63:0] word;
    logic [79:0] lane;
    logic [47:0] stream;
    logic [95:0] llr;
    logic first;
    logic last;
    logic is_new;
    logic half;
    int opened [8];
    logic [15:0] carry;
  } part_t;

  tag_t tags [$];
  logic [95:0] beats [$];
  part_t expected [$];

  int errors = 0;
  int splits = 0;
  int tokens = 0;
  int empty_lanes = 0;

  // reference state, one entry per stream
  logic [10:0] ref_key [8];
  logic ref_seen [8];

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0t %s", $time, text);
    end
  endtask

  // reference: scan every earlier lane, not only the Qm neighbours
  task automatic expect_parts(input tag_t t, input logic [95:0] llr);
    logic [15:0] open;
    int low [8];
    int high [8];
    logic split;
    part_t p;
    if (t.first) begin
      for (int s = 0; s < 8; s++) ref_seen[s] = 1'b0;
    end
    if (t.reject) begin
      if (t.last) begin
        p.valid = '0;
        p.col = {16{4'hf}};
        p.first = 1'b1;
        p.last = 1'b1;
        p.is_new = 1'b0;
        p.half = t.half;
        p.carry = '0;
        p.llr = '0;
        p.word = '0;
        p.lane = '0;
        p.stream = '0;
        for (int n = 0; n < 8; n++) p.opened[n] = 0;
        expected.push_back(p);
        tokens++;
      end
      return;
    end
    for (int j = 0; j < 16; j++) begin
      int s;
      logic [10:0] key;
      logic have;
      logic [10:0] prev;
      s = int'(t.stream[3*j +: 3]);
      key = {t.col[7*j +: 7], t.word[4*j +: 4]};
      have = ref_seen[s];
      prev = ref_key[s];
      for (int i = 0; i < j; i++) begin
        if (t.lane_valid[i] && t.stream[3*i +: 3] == 3'(s)) begin
          have = 1'b1;
          prev = {t.col[7*i +: 7], t.word[4*i +: 4]};
        end
      end
      open[j] = t.lane_valid[j] && !(have && prev == key);
    end
    for (int j = 0; j < 16; j++) begin
      if (t.lane_valid[j]) begin
        ref_seen[t.stream[3*j +: 3]] = 1'b1;
        ref_key[t.stream[3*j +: 3]] = {t.col[7*j +: 7], t.word[4*j +: 4]};
      end
    end
    split = 1'b0;
    for (int n = 0; n < 8; n++) begin
      low[n] = 0;
      high[n] = 0;
      for (int j = 0; j < 16; j++) begin
        if (open[j] && int'(t.col[7*j +: 3]) == n) begin
          if (j < 8) low[n]++;
          else high[n]++;
        end
      end
      if (low[n] + high[n] > 8) split = 1'b1;
    end
    if (split) splits++;
    for (int part = 0; part < (split ? 2 : 1); part++) begin
      for (int j = 0; j < 16; j++) begin
        p.carry[j] = t.lane_valid[j] && (!split || (part == 0 ? j < 8 : j >= 8));
        p.col[4*j +: 4] = p.carry[j] ? t.col[7*j+3 +: 4] : 4'hf;
        for (int n = 0; n < 8; n++) begin
          p.valid[16*n + j] = p.carry[j] && int'(t.col[7*j +: 3]) == n;
        end
      end
      for (int n = 0; n < 8; n++) begin
        p.opened[n] = !split ? low[n] + high[n] : (part == 0 ? low[n] : high[n]);
      end
      p.word = t.word;
      p.lane = t.lane;
      p.stream = t.stream;
      p.llr = llr;
      p.first = t.first && part == 0;
      p.last = t.last && (!split || part == 1);
      p.is_new = t.is_new;
      p.half = t.half;
      expected.push_back(p);
    end
  endtask

  // block builder: keys walk per stream, staying in a word with probability stay/100
  logic [10:0] walk_key [8];
  int beat_count = 0;

  function automatic logic [10:0] random_key(input int slice);
    logic [10:0] key;
    int column;
    column = (slice >= 0) ? slice + 8 * $urandom_range(0, 8) : $urandom_range(2, 67);
    key = {7'(column), 4'($urandom_range(0, 11))};
    return key;
  endfunction

  task automatic add_block(input int qm, input int e, input logic reject, input logic half, input logic is_new,
                           input int stay, input int slice);
    int nbeats;
    nbeats = (e + 15) / 16;
    for (int s = 0; s < 8; s++) walk_key[s] = random_key(slice);
    if (nbeats == 0) begin
      tag_t t;
      t.first = 1'b1;
      t.last = 1'b1;
      t.reject = 1'b1;
      t.beat = 1'b0;
      t.half = half;
      t.is_new = is_new;
      t.lane_valid = '0;
      t.col = '0;
      t.word = '0;
      t.lane = '0;
      t.stream = '0;
      tags.push_back(t);
      return;
    end
    for (int b = 0; b < nbeats; b++) begin
      tag_t t;
      t.first = (b == 0);
      t.last = (b == nbeats - 1);
      t.reject = reject;
      t.beat = 1'b1;
      t.half = half;
      t.is_new = is_new;
      for (int j = 0; j < 16; j++) begin
        int g;
        int s;
        g = 16 * b + j;
        s = g % qm;
        t.lane_valid[j] = !reject && g < e;
        if ($urandom_range(0, 99) >= stay) walk_key[s] = random_key(slice);
        t.col[7*j +: 7] = walk_key[s][10:4];
        t.word[4*j +: 4] = walk_key[s][3:0];
        t.lane[5*j +: 5] = 5'($urandom);
        t.stream[3*j +: 3] = 3'(s);
        if (!t.lane_valid[j]) empty_lanes++;
      end
      tags.push_back(t);
      beats.push_back({32'(beat_count), 32'($urandom), 32'($urandom)});
      beat_count++;
    end
  endtask

  // drivers

  int tag_index = 0;
  int llr_index = 0;
  int tag_rate = 100;
  int llr_rate = 100;
  int credit_rate = 50;
  int done_rate = 30;
  logic credit_on = 1'b1;
  logic done_on = 1'b1;
  int ref_llr_index = 0;

  always @(posedge clk) begin
    if (rst_n && tag_valid && tag_ready) begin
      expect_parts(tags[tag_index], tags[tag_index].beat ? beats[ref_llr_index] : '0);
      if (tags[tag_index].beat) ref_llr_index++;
      tag_index++;
    end
    if (rst_n && llr_pop) begin
      if (!llr_valid) fail("llr popped while not valid");
      llr_index++;
    end
  end

  // tag and llr inputs change on the falling edge, so the pop seen above is for the old values
  always @(negedge clk) begin
    if (tag_index < tags.size() && $urandom_range(0, 99) < tag_rate) begin
      tag_valid = 1'b1;
      {tag_first, tag_last, tag_reject, tag_beat, tag_half, tag_new} =
        {tags[tag_index].first, tags[tag_index].last, tags[tag_index].reject, tags[tag_index].beat,
         tags[tag_index].half, tags[tag_index].is_new};
      tag_lane_valid = tags[tag_index].lane_valid;
      tag_col = tags[tag_index].col;
      tag_word = tags[tag_index].word;
      tag_lane = tags[tag_index].lane;
      tag_stream = tags[tag_index].stream;
    end else begin
      tag_valid = 1'b0;
      tag_col = 'x;
    end
    if (llr_index < beats.size() && $urandom_range(0, 99) < llr_rate) begin
      llr_valid = 1'b1;
      llr_data = beats[llr_index];
    end else begin
      llr_valid = 1'b0;
      llr_data = 'x;
    end
  end

  // slices: take parts, hold slots, return credits, report blocks done

  int held [8];
  int parts_seen = 0;
  int blocks_open = 0;
  int blocks_sent = 0;
  int max_held = 0;
  int max_blocks = 0;

  always @(posedge clk) begin
    sts_credit <= '0;
    block_done <= 1'b0;
    if (rst_n && bc_beat) begin
      part_t p;
      parts_seen++;
      if (expected.size() == 0) begin
        fail("part without an expected part");
      end else begin
        p = expected.pop_front();
        if (bc_valid !== p.valid) fail($sformatf("bc_valid %h expected %h", bc_valid, p.valid));
        if (bc_col !== p.col) fail($sformatf("bc_col %h expected %h", bc_col, p.col));
        if ({bc_first, bc_last, bc_new, bc_half} !== {p.first, p.last, p.is_new, p.half}) begin
          fail($sformatf("flags %b expected %b", {bc_first, bc_last, bc_new, bc_half}, {p.first, p.last, p.is_new, p.half}));
        end
        for (int j = 0; j < 16; j++) begin
          if (p.carry[j]) begin
            if (bc_llr[6*j +: 6] !== p.llr[6*j +: 6]) fail($sformatf("lane %0d llr", j));
            if (bc_word[4*j +: 4] !== p.word[4*j +: 4]) fail($sformatf("lane %0d word", j));
            if (bc_lane[5*j +: 5] !== p.lane[5*j +: 5]) fail($sformatf("lane %0d lane", j));
            if (bc_stream[3*j +: 3] !== p.stream[3*j +: 3]) fail($sformatf("lane %0d stream", j));
          end
        end
        for (int n = 0; n < 8; n++) begin
          held[n] += p.opened[n];
          if (held[n] > max_held) max_held = held[n];
          if (held[n] > SLOTS) fail($sformatf("slice %0d holds %0d slots", n, held[n]));
        end
        if (bc_first) begin
          blocks_open++;
          if (blocks_open > max_blocks) max_blocks = blocks_open;
          if (blocks_open > 2) fail("more than two blocks outstanding");
        end
        if (bc_last) blocks_sent++;
      end
    end
    for (int n = 0; n < 8; n++) begin
      if (credit_on && held[n] > 0 && $urandom_range(0, 99) < credit_rate) begin
        sts_credit[n] <= 1'b1;
        held[n]--;
      end
    end
    if (done_on && blocks_sent > 0 && $urandom_range(0, 99) < done_rate) begin
      block_done <= 1'b1;
      blocks_sent--;
      blocks_open--;
    end
  end

  // hold watch
  int idle_cycles = 0;
  longint cycle = 0;
  always @(posedge clk) begin
    idle_cycles <= bc_beat ? 0 : idle_cycles + 1;
    cycle <= cycle + 1;
  end

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((tag_index < tags.size() || expected.size() != 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles >= limit) fail($sformatf("not drained: %0d tags left, %0d parts expected", tags.size() - tag_index, expected.size()));
  endtask

  task automatic wait_quiet();
    int busy;
    for (int cycles = 0; cycles < 2000; cycles++) begin
      busy = blocks_sent;
      for (int n = 0; n < 8; n++) busy += held[n];
      if (busy == 0) break;
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    for (int n = 0; n < 8; n++) begin
      if (u_dut.free[n] != SLOTS) fail($sformatf("slice %0d free %0d after drain", n, u_dut.free[n]));
    end
  endtask

  int split_before;

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // split: qm 1, every lane its own word in slice 0, so 16 openings
    split_before = splits;
    add_block(1, 16, 1'b0, 1'b0, 1'b1, 0, 0);
    // eight streams open once each in slice 4, so one part a beat
    add_block(8, 32, 1'b0, 1'b1, 1'b0, 100, 4);
    wait_drained(200);
    wait_quiet();
    $display("split: %0d of 3 beats split", splits - split_before);
    if (splits - split_before != 1) fail("split count of the directed beats");

    // credit hold: no credit returns, 4 openings a beat in slice 3
    credit_on = 1'b0;
    begin
      tag_t t;
      for (int b = 0; b < 6; b++) begin
        t.first = (b == 0);
        t.last = (b == 5);
        t.reject = 1'b0;
        t.beat = 1'b1;
        t.half = 1'b0;
        t.is_new = 1'b1;
        t.lane_valid = '1;
        for (int j = 0; j < 16; j++) begin
          t.col[7*j +: 7] = 7'(3 + 8 * ((4 * b + j / 4) % 9));
          t.word[4*j +: 4] = 4'((4 * b + j / 4) / 9);
          t.lane[5*j +: 5] = 5'(j);
          t.stream[3*j +: 3] = 3'd0;
        end
        tags.push_back(t);
        beats.push_back({32'(beat_count), 64'h5a5a});
        beat_count++;
      end
    end
    repeat (60) @(posedge clk);
    $display("credit hold: %0d parts sent, free %0d, held %0d, idle %0d", parts_seen, u_dut.free[3], held[3], idle_cycles);
    if (u_dut.free[3] != 0 || held[3] != SLOTS || idle_cycles < 40) fail("credit hold");
    credit_on = 1'b1;
    wait_drained(200);
    wait_quiet();

    // outstanding blocks: three one-beat blocks without completion
    done_on = 1'b0;
    add_block(4, 16, 1'b0, 1'b0, 1'b0, 90, -1);
    add_block(4, 16, 1'b0, 1'b1, 1'b0, 90, -1);
    add_block(4, 16, 1'b0, 1'b0, 1'b0, 90, -1);
    repeat (60) @(posedge clk);
    $display("outstanding: %0d blocks started, %0d parts waiting", blocks_open, expected.size());
    if (blocks_open != 2 || expected.size() != 1) fail("outstanding block limit");
    done_on = 1'b1;
    wait_drained(200);
    wait_quiet();

    // rejected blocks: three beats consumed, then the token; E = 0 consumes nothing
    begin
      int pops_before;
      int tokens_before;
      pops_before = llr_index;
      tokens_before = tokens;
      add_block(6, 40, 1'b1, 1'b1, 1'b1, 50, -1);
      add_block(6, 0, 1'b1, 1'b0, 1'b1, 50, -1);
      add_block(6, 36, 1'b0, 1'b1, 1'b0, 50, -1);
      wait_drained(200);
      wait_quiet();
      $display("rejected: %0d beats consumed, %0d token parts", llr_index - pops_before, tokens - tokens_before);
      if (llr_index - pops_before != 6 || tokens - tokens_before != 2) fail("rejected blocks");
    end

    // full rate: one part a cycle while nothing stalls
    credit_rate = 100;
    begin
      int parts_before;
      longint first_cycle;
      parts_before = parts_seen;
      add_block(2, 16 * 64, 1'b0, 1'b0, 1'b1, 100, -1);
      while (parts_seen == parts_before) @(posedge clk);
      first_cycle = cycle;
      wait_drained(500);
      $display("full rate: %0d parts in %0d cycles", parts_seen - parts_before, cycle - first_cycle + 1);
      if (parts_seen - parts_before != 64 || cycle - first_cycle + 1 != 64) fail("full rate");
      wait_quiet();
    end

    // random traffic with stalls on every side
    tag_rate = 80;
    llr_rate = 85;
    credit_rate = 35;
    done_rate = 20;
    for (int b = 0; b < 300; b++) begin
      int qm;
      int e;
      case ($urandom_range(0, 4))
        0: qm = 1;
        1: qm = 2;
        2: qm = 4;
        3: qm = 6;
        default: qm = 8;
      endcase
      e = qm * $urandom_range(1, 160 / qm);
      add_block(qm, e, $urandom_range(0, 9) == 0, 1'($urandom), 1'($urandom), $urandom_range(20, 95),
                $urandom_range(0, 3) == 0 ? int'($urandom_range(0, 7)) : -1);
    end
    wait_drained(20000);
    wait_quiet();

    $display("parts %0d, beats %0d, splits %0d, tokens %0d, empty lanes %0d, max held %0d, max blocks %0d",
             parts_seen, beat_count, splits, tokens, empty_lanes, max_held, max_blocks);
    if (llr_index != beats.size()) fail($sformatf("%0d of %0d llr beats consumed", llr_index, beats.size()));
    if (errors == 0) begin
      $display("PASS rdm_dispatch_tb");
    end else begin
      $display("FAIL rdm_dispatch_tb, %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL rdm_dispatch_tb, time-out");
    $finish;
  end

endmodule
