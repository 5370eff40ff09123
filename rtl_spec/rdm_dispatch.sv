module rdm_dispatch
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // tags
  input  logic tag_valid,
  output logic tag_ready,
  input  logic tag_first,
  input  logic tag_last,
  input  logic tag_reject,
  input  logic tag_beat,
  input  logic tag_half,
  input  logic tag_new,
  input  logic [15:0] tag_lane_valid,
  input  logic [111:0] tag_col,
  input  logic [63:0] tag_word,
  input  logic [79:0] tag_lane,
  input  logic [47:0] tag_stream,

  // llr beats
  input  logic llr_valid,
  input  logic [95:0] llr_data,
  output logic llr_pop,
  output logic beat_expected,

  // slice status
  input  logic [NUM_SLICES-1:0] sts_credit,
  input  logic block_done,

  // block start, to completion
  output logic block_start,
  output logic block_half,
  output logic block_reject,

  // broadcast, bc_valid of slice n at bits 16n+15:16n
  output logic [NUM_SLICES*BEAT_LANES-1:0] bc_valid,
  output logic [95:0] bc_llr,
  output logic [63:0] bc_col,
  output logic [63:0] bc_word,
  output logic [79:0] bc_lane,
  output logic [47:0] bc_stream,
  output logic bc_beat,
  output logic bc_first,
  output logic bc_last,
  output logic bc_new,
  output logic bc_half
);

  localparam int LANES = BEAT_LANES;
  localparam int HALF_LANES = BEAT_LANES / 2;
  localparam int KEY_BITS = 11;
  localparam int TAG_BITS = 6 + LANES + 112 + 64 + 80 + 48;
  localparam int MAX_BLOCKS = 2;
  localparam int FREE_BITS = $clog2(SLOTS + 1);

  // opening llrs, found as each tag arrives

  logic [KEY_BITS-1:0] state_key [STREAMS];
  logic [STREAMS-1:0] state_seen;
  logic [KEY_BITS-1:0] state_key_next [STREAMS];
  logic [STREAMS-1:0] state_seen_next;

  logic [LANES-1:0] lane_valid;
  logic [KEY_BITS-1:0] lane_key [LANES];
  logic [2:0] lane_stream [LANES];
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] lane_final;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_valid[j] = tag_lane_valid[j] && !tag_reject;
      lane_key[j] = {tag_col[7*j +: 7], tag_word[4*j +: 4]};
      lane_stream[j] = tag_stream[3*j +: 3];
    end
  end

  // the previous llr of a lane's stream sits Qm lanes back, and Qm is one of 1, 2, 4, 6, 8,
  // so only lanes 0..7 can fall back on the stream state of the previous beat
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic found;
      logic same;
      found = 1'b0;
      same = 1'b0;
      for (int d = 1; d <= 8; d++) begin
        if ((d == 1 || d == 2 || d == 4 || d == 6 || d == 8) && j >= d) begin
          if (!found && lane_valid[j-d] && lane_stream[j-d] == lane_stream[j]) begin
            found = 1'b1;
            same = (lane_key[j-d] == lane_key[j]);
          end
        end
      end
      if (!found && j < HALF_LANES) begin
        same = state_seen[lane_stream[j]] && !tag_first && (state_key[lane_stream[j]] == lane_key[j]);
      end
      lane_open[j] = lane_valid[j] && !same;
    end
  end

  // last llr of each stream in the beat
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic later;
      later = 1'b0;
      for (int d = 1; d <= 8; d++) begin
        if ((d == 1 || d == 2 || d == 4 || d == 6 || d == 8) && j + d < LANES) begin
          if (lane_valid[j+d] && lane_stream[j+d] == lane_stream[j]) begin
            later = 1'b1;
          end
        end
      end
      lane_final[j] = lane_valid[j] && !later;
    end
  end

  // a beat that continues its block is full, so every stream ends in lanes 8..15,
  // and at most one of those lanes ends a given stream (and-or select, no priority)
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic hit;
      logic [KEY_BITS-1:0] key;
      hit = 1'b0;
      key = '0;
      for (int j = HALF_LANES; j < LANES; j++) begin
        if (lane_final[j] && lane_stream[j] == 3'(s)) begin
          hit = 1'b1;
        end
        key = key | ({KEY_BITS{lane_final[j] && lane_stream[j] == 3'(s)}} & lane_key[j]);
      end
      state_key_next[s] = hit ? key : state_key[s];
      state_seen_next[s] = hit || (state_seen[s] && !tag_first);
    end
  end

  // tag store: a tag stays in place from arrival until its last part leaves, so a hold
  // reaches only pointers, flags and counts, never the lane fields

  localparam int STORE_DEPTH = 4;
  localparam int ENTRY_BITS = TAG_BITS + LANES;

  logic [ENTRY_BITS-1:0] tag_store [STORE_DEPTH];
  logic [2:0] write_ptr;
  logic [2:0] count_ptr;
  logic [2:0] release_ptr;
  logic [2:0] stored_next;
  logic tag_push;
  logic tag_release;

  assign tag_push = tag_valid && tag_ready;
  assign beat_expected = tag_push && tag_beat;
  assign stored_next = write_ptr + 3'(tag_push) - release_ptr - 3'(tag_release);

  always_ff @(posedge clk) begin
    if (tag_push) begin
      tag_store[write_ptr[1:0]] <= {tag_first, tag_last, tag_reject, tag_beat, tag_half, tag_new,
                                    tag_lane_valid, tag_col, tag_word, tag_lane, tag_stream, lane_open};
      for (int s = 0; s < STREAMS; s++) begin
        state_key[s] <= state_key_next[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      release_ptr <= '0;
      tag_ready <= 1'b0;
      state_seen <= '0;
    end else begin
      write_ptr <= write_ptr + 3'(tag_push);
      release_ptr <= release_ptr + 3'(tag_release);
      tag_ready <= (stored_next < 3'(STORE_DEPTH));
      if (tag_push) begin
        state_seen <= state_seen_next;
      end
    end
  end

  // count stage, a small copy of the next tag's flags, openings and slices

  logic c_ready;
  logic c_load;
  logic c_valid;
  logic c_first;
  logic c_last;
  logic c_reject;
  logic c_beat;
  logic c_half;
  logic c_new;
  logic [LANES-1:0] c_open;
  logic [2:0] c_slice [LANES];
  logic [111:0] store_col;

  assign c_load = (count_ptr != write_ptr) && c_ready;
  assign store_col = tag_store[count_ptr[1:0]][ENTRY_BITS-23 -: 112];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_ptr <= '0;
      c_valid <= 1'b0;
    end else if (c_ready) begin
      count_ptr <= count_ptr + 3'(c_load);
      c_valid <= c_load;
    end
  end

  always_ff @(posedge clk) begin
    if (c_load) begin
      {c_first, c_last, c_reject, c_beat, c_half, c_new} <= tag_store[count_ptr[1:0]][ENTRY_BITS-1 -: 6];
      c_open <= tag_store[count_ptr[1:0]][LANES-1:0];
      for (int j = 0; j < LANES; j++) begin
        c_slice[j] <= store_col[7*j +: 3];
      end
    end
  end

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int i = 0; i < 4; i++) begin
      pair[i] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = 3'(pair[2*i]) + 3'(pair[2*i+1]);
    end
    return 4'(quad[0]) + 4'(quad[1]);
  endfunction

  logic [LANES-1:0] slice_open [NUM_SLICES];
  logic [3:0] count_low [NUM_SLICES];
  logic [3:0] count_high [NUM_SLICES];
  logic [4:0] count_all [NUM_SLICES];
  logic split;

  always_comb begin
    split = 1'b0;
    for (int n = 0; n < NUM_SLICES; n++) begin
      for (int j = 0; j < LANES; j++) begin
        slice_open[n][j] = c_open[j] && (c_slice[j] == 3'(n));
      end
      count_low[n] = count_eight(slice_open[n][HALF_LANES-1:0]);
      count_high[n] = count_eight(slice_open[n][LANES-1:HALF_LANES]);
      count_all[n] = 5'(count_low[n]) + 5'(count_high[n]);
      if (count_all[n] > 5'd8) begin
        split = 1'b1;
      end
    end
  end

  // check stage

  logic k_ready;
  logic k_load;
  logic k_valid;
  logic k_first;
  logic k_last;
  logic k_reject;
  logic k_beat;
  logic k_half;
  logic k_new;
  logic k_split;
  logic [3:0] k_count_low [NUM_SLICES];
  logic [3:0] k_count_high [NUM_SLICES];
  logic [4:0] k_count_all [NUM_SLICES];

  assign k_load = c_valid && k_ready;
  assign c_ready = !c_valid || k_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k_valid <= 1'b0;
    end else if (k_ready) begin
      k_valid <= c_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (k_load) begin
      k_first <= c_first;
      k_last <= c_last;
      k_reject <= c_reject;
      k_beat <= c_beat;
      k_half <= c_half;
      k_new <= c_new;
      k_split <= split;
      for (int n = 0; n < NUM_SLICES; n++) begin
        k_count_low[n] <= count_low[n];
        k_count_high[n] <= count_high[n];
        k_count_all[n] <= count_all[n];
      end
    end
  end

  // lane fields of the tag at the check stage, read in place
  logic [15:0] k_lane_valid;
  logic [111:0] k_col;
  logic [63:0] k_word;
  logic [79:0] k_lane;
  logic [47:0] k_stream;

  assign {k_lane_valid, k_col, k_word, k_lane, k_stream} = tag_store[release_ptr[1:0]][ENTRY_BITS-7:LANES];

  // credits and outstanding blocks

  logic [FREE_BITS-1:0] free [NUM_SLICES];
  logic [NUM_SLICES-1:0] credit_q;
  logic [1:0] outstanding;
  logic part_second;
  logic [FREE_BITS-1:0] opened [NUM_SLICES];
  logic credit_ok;
  logic room;
  logic consume;
  logic token;
  logic opens_block;
  logic pass;
  logic send;
  logic more;

  // every count is compared, and the part select comes last on the credit loop
  logic low_ok;
  logic high_ok;
  logic all_ok;

  always_comb begin
    low_ok = 1'b1;
    high_ok = 1'b1;
    all_ok = 1'b1;
    for (int n = 0; n < NUM_SLICES; n++) begin
      if (part_second) begin
        opened[n] = FREE_BITS'(k_count_high[n]);
      end else if (k_split) begin
        opened[n] = FREE_BITS'(k_count_low[n]);
      end else begin
        opened[n] = FREE_BITS'(k_count_all[n]);
      end
      if (free[n] < FREE_BITS'(k_count_low[n])) begin
        low_ok = 1'b0;
      end
      if (free[n] < FREE_BITS'(k_count_high[n])) begin
        high_ok = 1'b0;
      end
      if (free[n] < FREE_BITS'(k_count_all[n])) begin
        all_ok = 1'b0;
      end
    end
    if (part_second) begin
      credit_ok = high_ok;
    end else if (k_split) begin
      credit_ok = low_ok;
    end else begin
      credit_ok = all_ok;
    end
  end

  // the llr beat joins its tag here, straight from the buffer head
  // a rejected block's beats are dropped, and its last tag becomes the token part
  assign consume = k_reject && !k_last;
  assign token = k_reject && k_last;
  assign opens_block = token || (!k_reject && k_first && !part_second);
  assign room = (outstanding < 2'(MAX_BLOCKS));
  assign pass = k_valid && (!k_beat || llr_valid) &&
                (consume || (token && room) || (!k_reject && credit_ok && (!opens_block || room)));
  assign send = pass && !consume;
  assign more = k_split && !k_reject && !part_second;
  assign k_ready = !k_valid || (pass && !more);
  assign llr_pop = pass && !more && k_beat;
  assign tag_release = pass && !more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
      outstanding <= '0;
      part_second <= 1'b0;
      for (int n = 0; n < NUM_SLICES; n++) begin
        free[n] <= FREE_BITS'(SLOTS);
      end
    end else begin
      credit_q <= sts_credit;
      outstanding <= outstanding + 2'(send && opens_block) - 2'(block_done);
      if (pass) begin
        part_second <= more;
      end
      for (int n = 0; n < NUM_SLICES; n++) begin
        if (send) begin
          free[n] <= free[n] - opened[n] + FREE_BITS'(credit_q[n]);
        end else begin
          free[n] <= free[n] + FREE_BITS'(credit_q[n]);
        end
      end
    end
  end

  assign block_start = send && opens_block;
  assign block_half = k_half;
  assign block_reject = k_reject;

  // broadcast register, loaded every cycle because only bc_beat qualifies it

  logic [LANES-1:0] carry;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (!k_split) begin
        carry[j] = k_lane_valid[j] && !k_reject;
      end else if (part_second) begin
        carry[j] = k_lane_valid[j] && (j >= HALF_LANES);
      end else begin
        carry[j] = k_lane_valid[j] && (j < HALF_LANES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_beat <= 1'b0;
    end else begin
      bc_beat <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_SLICES; n++) begin
      for (int j = 0; j < LANES; j++) begin
        bc_valid[LANES*n + j] <= carry[j] && (k_col[7*j +: 3] == 3'(n));
      end
    end
    for (int j = 0; j < LANES; j++) begin
      bc_col[4*j +: 4] <= carry[j] ? k_col[7*j+3 +: 4] : NO_COLUMN;
    end
    bc_llr <= llr_data;
    bc_word <= k_word;
    bc_lane <= k_lane;
    bc_stream <= k_stream;
    bc_first <= k_reject || (k_first && !part_second);
    bc_last <= k_reject || (k_last && (!k_split || part_second));
    bc_new <= k_new && !k_reject;
    bc_half <= k_half;
  end

endmodule
