module rdm_tb_scoreboard (
  input  logic clk,
  input  longint cycle,
  input  logic check_enable,
  input  logic [1:0] policy,
  input  logic desc_valid,
  input  logic desc_ready,
  input  logic dec_done_valid,
  input  logic dec_done_half,
  input  logic dec_done_error,
  input  logic [7:0] dec_req_valid,
  input  logic [7:0] dec_req_half,
  input  logic [31:0] dec_req_col,
  input  logic [31:0] dec_req_word,
  input  logic [7:0] dec_rd_valid,
  input  logic [2047:0] dec_rd_data,
  output logic latest_half,
  output logic combining_half
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BLOCKS = 256;
  localparam int MAX_HISTORY = 131072;
  localparam int HALF_WORDS = 864;
  localparam logic [1:0] MUST_ANSWER = 2'd0;

  logic [31:0] count_mem [4];
  logic [67:0] desc_mem [MAX_BLOCKS];
  logic [3:0] done_mem [MAX_BLOCKS];
  logic [255:0] image_mem [MAX_BLOCKS * HALF_WORDS];
  logic [275:0] history_mem [MAX_HISTORY];
  logic [31:0] counters_mem [4];

  // history entries chained per block, slice, column and word
  int history_head [1 << 20];
  int history_next [MAX_HISTORY];

  int blocks = 0;
  int history_entries = 0;
  int passes = 1;

  // block progress since the last core reset
  int accepted = 0;
  int completed = 0;
  int last_block [2];

  // state seen by the request of each of the last eight cycles
  int seen_completed [8];
  int seen_last [8][2];

  // requests in flight per slice, newest first
  logic pipe_valid [4][8];
  logic pipe_half [4][8];
  logic [3:0] pipe_col [4][8];
  logic [3:0] pipe_word [4][8];

  int errors = 0;
  int reported = 0;
  int strict_reads = 0;
  int combining_reads = 0;
  int history_matches = 0;
  int range_reads = 0;

  initial begin
    latest_half = 0;
    combining_half = 0;
    clear();
  end

  task automatic load(input string dir, output bit ok);
    logic [19:0] key;
    for (int i = 0; i < 4; i++) begin
      count_mem[i] = 0;
      counters_mem[i] = '1;
    end
    $readmemh({dir, "/count.hex"}, count_mem);
    passes = 1;
    blocks = int'(count_mem[0]);
    history_entries = int'(count_mem[2]);
    ok = blocks > 0 && blocks <= MAX_BLOCKS && history_entries <= MAX_HISTORY;
    if (!ok) begin
      $display("ERROR %s/count.hex: %0d blocks and %0d history entries do not fit the bench", dir, blocks, history_entries);
      return;
    end

    for (int i = 0; i < blocks; i++) begin
      desc_mem[i] = '1;
      done_mem[i] = '1;
    end
    $readmemh({dir, "/desc.hex"}, desc_mem, 0, blocks - 1);
    $readmemh({dir, "/done.hex"}, done_mem, 0, blocks - 1);
    $readmemh({dir, "/image.hex"}, image_mem, 0, blocks * HALF_WORDS - 1);
    $readmemh({dir, "/counters.hex"}, counters_mem);
    if (history_entries > 0) begin
      for (int i = 0; i < history_entries; i++) begin
        history_mem[i] = '1;
      end
      $readmemh({dir, "/history.hex"}, history_mem, 0, history_entries - 1);
    end

    for (int i = 0; i < (1 << 20); i++) begin
      history_head[i] = -1;
    end
    for (int i = history_entries - 1; i >= 0; i--) begin
      if (history_mem[i][275:268] >= blocks || history_mem[i][263:260] > 8 || history_mem[i][259:256] > 11) begin
        $display("ERROR %s/history.hex: line %0d is missing or out of range", dir, i);
        ok = 0;
        return;
      end
      key = history_mem[i][275:256];
      history_next[i] = history_head[key];
      history_head[key] = i;
    end

    for (int i = 0; i < blocks; i++) begin
      if (desc_mem[i][67] || done_mem[i][3:2] != 0 || done_mem[i][0] != desc_mem[i][0]) begin
        $display("ERROR %s: block %0d has no descriptor or done line, or their halves differ", dir, i);
        ok = 0;
      end
    end
    if (counters_mem[3] != 0) begin
      $display("ERROR %s/counters.hex: missing, or RANGE is not 0", dir);
      ok = 0;
    end
  endtask

  // state after a core reset: every valid bit clear, no block outstanding
  task automatic clear();
    accepted = 0;
    completed = 0;
    last_block[0] = -1;
    last_block[1] = -1;
    for (int i = 0; i < 8; i++) begin
      seen_completed[i] = 0;
      seen_last[i][0] = -1;
      seen_last[i][1] = -1;
    end
    for (int i = 0; i < 4; i++) begin
      for (int s = 0; s < 8; s++) begin
        pipe_valid[i][s] = 0;
        pipe_half[i][s] = 0;
        pipe_col[i][s] = 0;
        pipe_word[i][s] = 0;
      end
    end
  endtask

  // the case again without a reset; the last block of each half keeps its index, which holds
  // because every half is first written by a block with new data
  task automatic rewind();
    accepted = 0;
    completed = 0;
    passes++;
  endtask

  function automatic logic [255:0] image_word(input int block, input int slice, input int col, input int word);
    if (block < 0) begin
      return '0;
    end
    return image_mem[block * HALF_WORDS + slice * 108 + col * 12 + word];
  endfunction

  function automatic logic block_half(input int block);
    return desc_mem[block][0];
  endfunction

  function automatic logic [1:0] expected_done(input int block);
    return done_mem[block][1:0];
  endfunction

  function automatic logic [15:0] expected_counter(input int index);
    longint total;
    total = longint'(counters_mem[index][15:0]) * passes;
    return total > 16'hffff ? 16'hffff : 16'(total);
  endfunction

  function automatic bit pending_on(input logic half, input int first);
    for (int b = first; b < accepted; b++) begin
      if (block_half(b) == half) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // a value the word held while a block that was outstanding at the request combined into it
  function automatic bit in_history(input logic half, input int first, input int slice, input int col, input int word, input logic [255:0] value);
    logic [19:0] key;
    for (int b = first; b < accepted; b++) begin
      if (block_half(b) == half) begin
        key = {8'(b), 4'(slice), 4'(col), 4'(word)};
        for (int i = history_head[key]; i >= 0; i = history_next[i]) begin
          if (history_mem[i][255:0] == value) begin
            return 1;
          end
        end
      end
    end
    return 0;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (reported < 12) begin
      $display("ERROR cycle %0d: %s", cycle, text);
      reported++;
    end
  endfunction

  function automatic void check_read(input int slice, input logic half, input int col, input int word, input logic [255:0] value, input int then);
    logic [255:0] base;
    int lane;
    if (col > 8 || word > 11) begin
      range_reads++;
      if (value != 0) begin
        report($sformatf("slice %0d out-of-range read (column %0d, word %0d) returned %h", slice, col, word, value));
      end
      return;
    end

    base = image_word(seen_last[then][half], slice, col, word);
    if (!pending_on(half, seen_completed[then])) begin
      strict_reads++;
      if (value != base) begin
        lane = 0;
        while (lane < 31 && value[8 * lane +: 8] == base[8 * lane +: 8]) begin
          lane++;
        end
        report($sformatf("slice %0d half %0d column %0d word %0d: read %h, expected %h (first lane %0d)",
                         slice, half, col, word, value, base, lane));
      end
      return;
    end

    combining_reads++;
    if (value == base) begin
      return;
    end
    if (in_history(half, seen_completed[then], slice, col, word, value)) begin
      history_matches++;
      return;
    end
    report($sformatf("slice %0d half %0d column %0d word %0d: read %h, a value the word never held (start %h, blocks %0d to %0d outstanding)",
                     slice, half, col, word, value, base, seen_completed[then], accepted - 1));
  endfunction

  always @(posedge clk) begin
    int now;
    int then;
    logic [1:0] done_flags;
    now = int'(cycle % 8);
    then = int'((cycle + 4) % 8);

    // completion, in order
    if (check_enable && dec_done_valid) begin
      if (completed >= accepted) begin
        report("dec_done_valid with no block outstanding");
      end else begin
        done_flags = expected_done(completed);
        if ({dec_done_error, dec_done_half} != done_flags) begin
          report($sformatf("block %0d done with error %0d half %0d, expected error %0d half %0d",
                           completed, dec_done_error, dec_done_half, done_flags[1], done_flags[0]));
        end
        last_block[block_half(completed)] = completed;
        completed++;
      end
    end

    // descriptors taken
    if (check_enable && desc_valid && desc_ready) begin
      if (accepted >= blocks) begin
        report("descriptor taken beyond the case");
      end
      accepted++;
    end

    seen_completed[now] = completed;
    seen_last[now][0] = last_block[0];
    seen_last[now][1] = last_block[1];

    // read data of the requests made four cycles ago
    for (int s = 0; s < 8; s++) begin
      if (pipe_valid[3][s] && dec_rd_valid[s]) begin
        check_read(s, pipe_half[3][s], int'(pipe_col[3][s]), int'(pipe_word[3][s]), dec_rd_data[256 * s +: 256], then);
      end
    end

    for (int i = 3; i > 0; i--) begin
      for (int s = 0; s < 8; s++) begin
        pipe_valid[i][s] = pipe_valid[i - 1][s];
        pipe_half[i][s] = pipe_half[i - 1][s];
        pipe_col[i][s] = pipe_col[i - 1][s];
        pipe_word[i][s] = pipe_word[i - 1][s];
      end
    end
    for (int s = 0; s < 8; s++) begin
      pipe_valid[0][s] = dec_req_valid[s] && policy == MUST_ANSWER;
      pipe_half[0][s] = dec_req_half[s];
      pipe_col[0][s] = dec_req_col[4 * s +: 4];
      pipe_word[0][s] = dec_req_word[4 * s +: 4];
    end

    // halves for the decoder: the one being combined, and the newest finished one
    if (completed < accepted) begin
      combining_half = block_half(completed);
    end else if (accepted < blocks) begin
      combining_half = block_half(accepted);
    end else begin
      combining_half = latest_half;
    end

    // before any block of a half has finished, the decoder reads the other half
    if (last_block[0] > last_block[1]) begin
      latest_half = 0;
    end else if (last_block[1] > last_block[0]) begin
      latest_half = 1;
    end else begin
      latest_half = !combining_half;
    end
  end

endmodule
