module rdm_reorder
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] bc_valid,
  input  logic [95:0] bc_llr,
  input  logic [63:0] bc_col,
  input  logic [63:0] bc_word,
  input  logic [79:0] bc_lane,
  input  logic [47:0] bc_stream,
  input  logic bc_beat,
  input  logic bc_first,
  input  logic bc_last,
  input  logic bc_new,
  input  logic bc_half,
  output logic pkt_valid,
  input  logic pkt_ready,
  output logic [1:0] pkt_kind,
  output logic pkt_half,
  output logic pkt_new,
  output logic [3:0] pkt_col,
  output logic [3:0] pkt_word,
  output logic [191:0] pkt_llr,
  output logic [31:0] pkt_mask,
  output logic credit
);

  localparam int LANES = BEAT_LANES;
  localparam int SLOT_BITS = $clog2(SLOTS);

  // a slot stores its LLRs at (stream step + stream offset) mod 32, not at
  // their lane; these offsets keep the streams of one part apart for every
  // qm, so one shared row feeds all slots, and the slot keeps position minus
  // lane to rotate back on the way out
  function automatic logic [4:0] stream_offset(input int s);
    return 5'(8 * (s % 4) + 4 * (s / 4));
  endfunction

  // balanced adder tree, so the counts stay shallow
  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [15:0][1:0] pairs;
    logic [7:0][2:0] quads;
    logic [3:0][3:0] octets;
    logic [1:0][4:0] halves;
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      octets[i] = {1'b0, quads[2*i]} + {1'b0, quads[2*i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      halves[i] = {1'b0, octets[2*i]} + {1'b0, octets[2*i + 1]};
    end
    return {1'b0, halves[0]} + {1'b0, halves[1]};
  endfunction

  function automatic logic [SLOTS-1:0] decode_slot(input logic [SLOT_BITS-1:0] value);
    logic [3:0] low;
    logic [(1 << (SLOT_BITS - 2))-1:0] high;
    low = 4'(1) << value[1:0];
    high = '0;
    high[value[SLOT_BITS-1:2]] = 1'b1;
    for (int k = 0; k < SLOTS; k++) begin
      decode_slot[k] = high[k / 4] && low[k % 4];
    end
  endfunction

  function automatic logic [31:0] decode_position(input logic [4:0] value);
    logic [3:0] low;
    logic [7:0] high;
    low = 4'(1) << value[1:0];
    high = 8'(1) << value[4:2];
    for (int h = 0; h < 8; h++) begin
      for (int l = 0; l < 4; l++) begin
        decode_position[4*h + l] = high[h] && low[l];
      end
    end
  endfunction

  // stage a: lane relations within the part

  logic [LANES-1:0] in_present;
  logic [LANES-1:0] in_own;
  logic [LANES-1:0][2:0] in_stream;
  logic [LANES-1:0][7:0] in_place;
  logic [LANES-1:0][LANES-1:0] in_earlier;
  logic [LANES-1:0] in_later;
  logic [LANES-1:0] in_lead;
  logic [LANES-1:0] in_link;
  logic [STREAMS-1:0] in_has;
  logic [STREAMS-1:0] in_tail_own;
  logic [STREAMS-1:0][7:0] in_tail_place;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      in_stream[j] = bc_stream[3*j +: 3];
      in_place[j] = {bc_col[4*j +: 4], bc_word[4*j +: 4]};
      in_present[j] = bc_beat && (bc_col[4*j +: 4] != NO_COLUMN);
      in_own[j] = in_present[j] && bc_valid[j];
    end
  end

  // in_earlier[j][i]: lane i comes before lane j in the same stream
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int i = 0; i < LANES; i++) begin
        in_earlier[j][i] = (i < j) && in_present[i] && in_present[j] && (in_stream[i] == in_stream[j]);
      end
    end
  end

  // nearest earlier lane of the stream; lanes of one stream are qm apart
  // (qm of 1, 2, 4, 6 or 8), so only those distances are looked at
  localparam int DISTANCES = 5;
  localparam int DISTANCE [DISTANCES] = '{1, 2, 4, 6, 8};

  // the place compares run beside the stream compares, not behind them
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic found;
      logic same_place;
      found = 1'b0;
      same_place = 1'b0;
      for (int d = 0; d < DISTANCES; d++) begin
        if (j >= DISTANCE[d]) begin
          logic hit;
          hit = in_earlier[j][j - DISTANCE[d]] && !found;
          same_place = same_place | (hit && in_own[j - DISTANCE[d]] && (in_place[j - DISTANCE[d]] == in_place[j]));
          found = found | in_earlier[j][j - DISTANCE[d]];
        end
      end
      in_lead[j] = in_present[j] && !(|in_earlier[j]);
      in_link[j] = in_own[j] && same_place;
      in_later[j] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        in_later[j] = in_later[j] | in_earlier[k][j];
      end
    end
  end

  // last lane of each stream
  logic [STREAMS-1:0][LANES-1:0] in_member;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      for (int j = 0; j < LANES; j++) begin
        in_member[s][j] = in_present[j] && (in_stream[j] == 3'(s));
      end
      in_has[s] = |in_member[s];
      in_tail_own[s] = |(in_member[s] & ~in_later & in_own);
      in_tail_place[s] = '0;
      for (int j = 0; j < LANES; j++) begin
        in_tail_place[s] = in_tail_place[s] | (in_place[j] & {8{in_member[s][j] && !in_later[j]}});
      end
    end
  end

  // open slot per stream: continue, open and break

  logic [STREAMS-1:0] stream_open;
  logic [STREAMS-1:0][7:0] stream_place;
  logic [STREAMS-1:0] open_now;
  logic [LANES-1:0] resume;
  logic [LANES-1:0] in_continues;

  // the lead lane test is done on every lane, off the path through in_lead
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      open_now[s] = !bc_first && stream_open[s];
    end
    for (int j = 0; j < LANES; j++) begin
      resume[j] = in_own[j] && open_now[in_stream[j]] && (stream_place[in_stream[j]] == in_place[j]);
      in_continues[j] = in_lead[j] ? resume[j] : in_link[j];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_open <= '0;
    end else if (bc_beat) begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_open[s] <= !bc_last && (in_has[s] ? in_tail_own[s] : open_now[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bc_beat) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (in_has[s]) begin
          stream_place[s] <= in_tail_place[s];
        end
      end
    end
  end

  logic a_valid;
  logic a_first;
  logic a_last;
  logic a_new;
  logic a_half;
  logic [LANES-1:0] a_present;
  logic [LANES-1:0] a_own;
  logic [LANES-1:0] a_continues;
  logic [LANES-1:0] a_later;
  logic [LANES-1:0][LANES-1:0] a_earlier;
  logic [LANES-1:0][2:0] a_stream;
  logic [LANES-1:0][7:0] a_place;
  logic [LANES-1:0][4:0] a_lane;
  logic [LANES-1:0][LLR_WIDTH-1:0] a_llr;
  logic [STREAMS-1:0] a_open;
  logic [STREAMS-1:0][LANES-1:0] a_member;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= bc_beat;
    end
  end

  always_ff @(posedge clk) begin
    a_first <= bc_first;
    a_last <= bc_last;
    a_new <= bc_new;
    a_half <= bc_half;
    a_present <= in_present;
    a_own <= in_own;
    a_continues <= in_continues;
    a_later <= in_later;
    a_earlier <= in_earlier;
    a_stream <= in_stream;
    a_place <= in_place;
    a_lane <= bc_lane;
    a_llr <= bc_llr;
    a_open <= open_now;
    a_member <= in_member;
  end

  // stage b: runs, closes and slot positions

  logic [STREAMS-1:0][4:0] stream_step;
  logic [STREAMS-1:0][4:0] step_now;
  logic [STREAMS-1:0][4:0] count;
  logic [LANES-1:0][3:0] rank;
  logic [LANES-1:0][LANES-1:0] ahead;
  logic [STREAMS-1:0] pre_close;
  logic [LANES-1:0] opens;
  logic [LANES-1:0] breaks;
  logic [LANES-1:0] closing;
  logic [LANES-1:0] has_head;
  logic [LANES-1:0][LANES-1:0] head_select;
  logic [LANES-1:0][2:0] open_index;
  logic [LANES-1:0][7:0] window_entry;
  logic [3:0] open_total;
  logic [LANES-1:0][4:0] position;
  logic [LANES-1:0] tail;

  // lane ranks and stream sizes are counted here, where the slack is
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      step_now[s] = a_first ? stream_offset(s) : stream_step[s];
      count[s] = 5'(count_ones(32'(a_member[s])));
    end
    for (int j = 0; j < LANES; j++) begin
      rank[j] = 4'(count_ones(32'(a_earlier[j])));
      opens[j] = a_own[j] && !a_continues[j];
      breaks[j] = a_present[j] && !a_continues[j];
      position[j] = step_now[a_stream[j]] + 5'(rank[j]);
      for (int i = 0; i < LANES; i++) begin
        ahead[j][i] = (a_stream[i] < a_stream[j]) || ((a_stream[i] == a_stream[j]) && (i < j));
      end
      tail[j] = a_present[j] && !a_later[j];
    end
  end

  // the held slot closes at the first break of its stream
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic stream_break;
      stream_break = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        stream_break = stream_break | (breaks[j] && (a_stream[j] == 3'(s)));
      end
      pre_close[s] = a_valid && a_open[s] && (a_last || stream_break);
    end
  end

  // run head of each lane: nearest break at or before it in its stream
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [LANES-1:0] select;
      for (int i = 0; i < LANES; i++) begin
        logic [LANES-1:0] between;
        between = '0;
        for (int k = i + 1; k <= j; k++) begin
          between[k] = 1'b1;
        end
        if (i == j) begin
          select[i] = breaks[j];
        end else begin
          select[i] = a_earlier[j][i] && breaks[i] && !(|((a_earlier[j] | (LANES'(1) << j)) & breaks & between));
        end
      end
      has_head[j] = |select;
      head_select[j] = select;
    end
  end

  // held closes up to and including each stream, counted here so that the
  // wide counts of stage c start from the closing lanes alone
  logic [STREAMS-1:0][3:0] pre_upto;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic [STREAMS-1:0] upto;
      upto = (STREAMS'(2) << s) - STREAMS'(1);
      pre_upto[s] = 4'(count_ones(32'(pre_close & upto)));
    end
  end

  // only the last run of a stream can stay open, so the closes ahead of a
  // run in its stream are the openings ahead of it
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      logic later_break;
      logic [LANES-1:0] below;
      later_break = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        later_break = later_break | (a_earlier[k][i] && breaks[k]);
      end
      closing[i] = opens[i] && (a_last || later_break);
      below = (LANES'(1) << i) - LANES'(1);
      open_index[i] = 3'(count_ones(32'(opens & below)));
    end
    open_total = 4'(count_ones(32'(opens)));
  end

  // free window entry of each lane's run, one-hot and taken by its head
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      window_entry[j] = '0;
      for (int i = 0; i < LANES; i++) begin
        window_entry[j] = window_entry[j] | ((8'(1) << open_index[i]) & {8{head_select[j][i]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_step[s] <= step_now[s] + count[s];
      end
    end
  end

  logic b_valid;
  logic b_first;
  logic b_last;
  logic b_new;
  logic b_half;
  logic [LANES-1:0] b_own;
  logic [LANES-1:0] b_opens;
  logic [LANES-1:0] b_closing;
  logic [LANES-1:0] b_tail_own;
  logic [LANES-1:0] b_has_head;
  logic [LANES-1:0][7:0] b_window_entry;
  logic [3:0] b_open_total;
  logic [LANES-1:0][LANES-1:0] b_ahead;
  logic [LANES-1:0][2:0] b_stream;
  logic [LANES-1:0][4:0] b_position;
  logic [LANES-1:0][4:0] b_lane;
  logic [LANES-1:0][7:0] b_place;
  logic [LANES-1:0][LLR_WIDTH-1:0] b_llr;
  logic [STREAMS-1:0] b_pre_close;
  logic [STREAMS-1:0][3:0] b_pre_upto;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    b_first <= a_first;
    b_last <= a_last;
    b_new <= a_new;
    b_half <= a_half;
    b_own <= a_own;
    b_opens <= opens;
    b_closing <= closing;
    b_tail_own <= tail & a_own;
    b_has_head <= has_head;
    b_window_entry <= window_entry;
    b_open_total <= open_total;
    b_ahead <= ahead;
    b_stream <= a_stream;
    b_position <= position;
    b_lane <= a_lane;
    b_place <= a_place;
    b_llr <= a_llr;
    b_pre_close <= pre_close;
    b_pre_upto <= pre_upto;
  end

  // stage c: slot allocation and close order

  logic [7:0][SLOT_BITS-1:0] free_window;
  logic free_push;
  logic [SLOT_BITS-1:0] free_slot;
  logic [STREAMS-1:0][SLOT_BITS-1:0] held_slot;

  logic [LANES-1:0][SLOT_BITS-1:0] slot;
  logic first_token;
  logic last_token;
  logic [STREAMS-1:0][4:0] pre_index;
  logic [LANES-1:0][4:0] lane_index;
  logic [4:0] close_total;

  rdm_free_list u_free_list (
    .clk (clk),
    .rst_n (rst_n),
    .pop_count (b_valid ? b_open_total : 4'd0),
    .push (free_push),
    .push_slot (free_slot),
    .window (free_window)
  );

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      slot[j] = b_has_head[j] ? '0 : held_slot[b_stream[j]];
      for (int m = 0; m < 8; m++) begin
        slot[j] = slot[j] | (free_window[m] & {SLOT_BITS{b_window_entry[j][m]}});
      end
    end
  end

  // storage writes of the part, registered for stage d; the lane gates clock
  // ahead of their registers, so their enables must start at flops. The row
  // sums run over the source of each lane's slot (window entry or held slot),
  // so that the late free window passes only one and-or before the flops.
  logic [LANES-1:0][WORD_LANES-1:0] lane_row;
  logic [LANES-1:0][SLOT_BITS-1:0] lane_held;
  logic [LANES-1:0][4:0] lane_rotation;
  logic [WORD_LANES-1:0][7:0] row_window;
  logic [WORD_LANES-1:0][SLOT_BITS-1:0] row_slot;
  logic [WORD_LANES-1:0] row_valid;
  logic [WORD_LANES-1:0][SLOTS/4-1:0] row_high;
  logic [WORD_LANES-1:0][3:0] row_low;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_row[j] = decode_position(b_position[j]) & {WORD_LANES{b_own[j]}};
      lane_held[j] = held_slot[b_stream[j]] & {SLOT_BITS{!b_has_head[j]}};
      lane_rotation[j] = b_position[j] - b_lane[j];
    end
    for (int r = 0; r < WORD_LANES; r++) begin
      row_window[r] = '0;
      row_slot[r] = '0;
      row_valid[r] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        row_window[r] = row_window[r] | (b_window_entry[j] & {8{lane_row[j][r]}});
        row_slot[r] = row_slot[r] | (lane_held[j] & {SLOT_BITS{lane_row[j][r]}});
        row_valid[r] = row_valid[r] | lane_row[j][r];
      end
      for (int m = 0; m < 8; m++) begin
        row_slot[r] = row_slot[r] | (free_window[m] & {SLOT_BITS{row_window[r][m]}});
      end
      for (int h = 0; h < SLOTS / 4; h++) begin
        row_high[r][h] = b_valid && row_valid[r] && (row_slot[r][SLOT_BITS-1:2] == 3'(h));
      end
      for (int l = 0; l < 4; l++) begin
        row_low[r][l] = row_slot[r][1:0] == 2'(l);
      end
    end
  end

  // an opening lane heads its own run, so its window entry is its own
  logic [7:0] entry_open;
  logic [7:0][7:0] entry_place;
  logic [7:0][4:0] entry_rotation;
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0][7:0] open_place;
  logic [SLOTS-1:0][4:0] open_rotation;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      entry_open[m] = 1'b0;
      entry_place[m] = '0;
      entry_rotation[m] = '0;
      for (int j = 0; j < LANES; j++) begin
        logic hit;
        hit = b_valid && b_opens[j] && b_window_entry[j][m];
        entry_open[m] = entry_open[m] | hit;
        entry_place[m] = entry_place[m] | (b_place[j] & {8{hit}});
        entry_rotation[m] = entry_rotation[m] | (lane_rotation[j] & {5{hit}});
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      slot_open[k] = 1'b0;
      open_place[k] = '0;
      open_rotation[k] = '0;
    end
    for (int m = 0; m < 8; m++) begin
      logic [SLOTS-1:0] window_slot;
      window_slot = decode_slot(free_window[m]) & {SLOTS{entry_open[m]}};
      for (int k = 0; k < SLOTS; k++) begin
        slot_open[k] = slot_open[k] | window_slot[k];
        open_place[k] = open_place[k] | (entry_place[m] & {8{window_slot[k]}});
        open_rotation[k] = open_rotation[k] | (entry_rotation[m] & {5{window_slot[k]}});
      end
    end
  end

  // close order within the part: stream by stream, the held slot first,
  // then the closing lanes in lane order; these count from the part's first
  // close, which stage d adds
  always_comb begin
    first_token = b_valid && b_first;
    last_token = b_valid && b_last;
    for (int s = 0; s < STREAMS; s++) begin
      logic [LANES-1:0] lower_lanes;
      logic [3:0] held_below;
      for (int j = 0; j < LANES; j++) begin
        lower_lanes[j] = b_stream[j] < 3'(s);
      end
      held_below = (s == 0) ? 4'd0 : b_pre_upto[(s + STREAMS - 1) % STREAMS];
      pre_index[s] = 5'(held_below) + 5'(count_ones(32'(b_closing & lower_lanes)));
    end
    close_total = 5'(b_pre_upto[STREAMS-1]) + 5'(count_ones(32'(b_closing)));
  end

  // a closing lane opened its run, so the closes ahead of it in its own
  // stream are the closing lanes ahead of it; the held closes ahead of it are
  // those up to its stream, counted in stage b
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_index[j] = 5'(b_pre_upto[b_stream[j]]) + 5'(count_ones(32'(b_closing & b_ahead[j])));
    end
  end

  // a stream ending on its own lane keeps that lane's slot open
  logic [STREAMS-1:0] held_update;
  logic [STREAMS-1:0][SLOT_BITS-1:0] held_next;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic [7:0] held_window;
      held_update[s] = 1'b0;
      held_window = '0;
      held_next[s] = '0;
      for (int j = 0; j < LANES; j++) begin
        logic hit;
        hit = b_tail_own[j] && (b_stream[j] == 3'(s));
        held_update[s] = held_update[s] | hit;
        held_window = held_window | (b_window_entry[j] & {8{hit}});
        held_next[s] = held_next[s] | (lane_held[j] & {SLOT_BITS{hit}});
      end
      for (int m = 0; m < 8; m++) begin
        held_next[s] = held_next[s] | (free_window[m] & {SLOT_BITS{held_window[m]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (b_valid) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (held_update[s]) begin
          held_slot[s] <= held_next[s];
        end
      end
    end
  end

  // rotation of each held slot; a slot opened by the part in stage d is
  // taken from the write, because storage has it only after this edge
  logic [SLOTS-1:0][4:0] stored_rotation;
  logic [SLOTS-1:0] c_slot_open;
  logic [SLOTS-1:0][4:0] c_open_rotation;
  logic [STREAMS-1:0][4:0] pre_rotation;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic [SLOTS-1:0] held_select;
      held_select = decode_slot(held_slot[s]);
      pre_rotation[s] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        logic [4:0] value;
        value = c_slot_open[k] ? c_open_rotation[k] : stored_rotation[k];
        pre_rotation[s] = pre_rotation[s] | (value & {5{held_select[k]}});
      end
    end
  end

  logic c_valid;
  logic c_half;
  logic c_new;
  logic c_first_token;
  logic c_last_token;
  logic [LANES-1:0] c_own;
  logic [LANES-1:0] c_closing;
  logic [LANES-1:0][SLOT_BITS-1:0] c_slot;
  logic [LANES-1:0][4:0] c_position;
  logic [LANES-1:0][4:0] c_rotation;
  logic [SLOTS-1:0][7:0] c_open_place;
  logic [WORD_LANES-1:0][SLOTS/4-1:0] c_row_high;
  logic [WORD_LANES-1:0][3:0] c_row_low;
  logic [LANES-1:0][4:0] c_lane_index;
  logic [LANES-1:0][LLR_WIDTH-1:0] c_llr;
  logic [STREAMS-1:0] c_pre_close;
  logic [STREAMS-1:0][SLOT_BITS-1:0] c_pre_slot;
  logic [STREAMS-1:0][4:0] c_pre_index;
  logic [STREAMS-1:0][4:0] c_pre_rotation;
  logic [4:0] c_total;

  // the closes and the last token act in stage d without c_valid, so a reset
  // of one cycle must clear them too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_last_token <= 1'b0;
      c_own <= '0;
      c_closing <= '0;
      c_pre_close <= '0;
    end else begin
      c_valid <= b_valid;
      c_last_token <= last_token;
      c_own <= b_own & {LANES{b_valid}};
      c_closing <= b_closing & {LANES{b_valid}};
      c_pre_close <= b_pre_close & {STREAMS{b_valid}};
    end
  end

  always_ff @(posedge clk) begin
    c_half <= b_half;
    c_new <= b_new;
    c_first_token <= first_token;
    c_slot <= slot;
    c_position <= b_position;
    c_rotation <= lane_rotation;
    c_slot_open <= slot_open;
    c_open_place <= open_place;
    c_open_rotation <= open_rotation;
    c_row_high <= row_high;
    c_row_low <= row_low;
    c_lane_index <= lane_index;
    c_llr <= b_llr;
    c_pre_slot <= held_slot;
    c_pre_index <= pre_index;
    c_pre_rotation <= pre_rotation;
    c_total <= close_total;
  end

  // stage d: shared row, slot writes and closes

  logic [4:0] close_base;
  logic [LANES-1:0][WORD_LANES-1:0] lane_position;
  logic [LANES-1:0][SLOTS-1:0] lane_slot;
  logic [STREAMS-1:0][SLOTS-1:0] held_slot_hit;
  logic [LANES-1:0][4:0] lane_sequence;
  logic [STREAMS-1:0][4:0] pre_sequence;
  logic [WORD_LANES-1:0][LLR_WIDTH-1:0] row_llr;
  logic [SLOTS-1:0] slot_close;
  logic [SLOTS-1:0][4:0] close_sequence;

  // sequence number of the first close of the part in stage d; a first
  // token takes the number before it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_base <= '0;
    end else begin
      close_base <= close_base + (c_total & {5{c_valid}}) + {4'd0, c_last_token} + {4'd0, first_token};
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_position[j] = decode_position(c_position[j]) & {WORD_LANES{c_own[j]}};
      lane_slot[j] = decode_slot(c_slot[j]);
      lane_sequence[j] = close_base + c_lane_index[j];
    end
    for (int s = 0; s < STREAMS; s++) begin
      held_slot_hit[s] = decode_slot(c_pre_slot[s]) & {SLOTS{c_pre_close[s]}};
      pre_sequence[s] = close_base + c_pre_index[s];
    end
  end

  always_comb begin
    for (int r = 0; r < WORD_LANES; r++) begin
      row_llr[r] = '0;
      for (int j = 0; j < LANES; j++) begin
        row_llr[r] = row_llr[r] | (c_llr[j] & {LLR_WIDTH{lane_position[j][r]}});
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_close[k] = 1'b0;
      close_sequence[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        logic close_hit;
        close_hit = c_closing[j] && lane_slot[j][k];
        slot_close[k] = slot_close[k] | close_hit;
        close_sequence[k] = close_sequence[k] | (lane_sequence[j] & {5{close_hit}});
      end
      for (int s = 0; s < STREAMS; s++) begin
        slot_close[k] = slot_close[k] | held_slot_hit[s][k];
        close_sequence[k] = close_sequence[k] | (pre_sequence[s] & {5{held_slot_hit[s][k]}});
      end
    end
  end

  // storage, close order and packet register

  localparam int COPIES = 8;

  logic [WORD_LANES-1:0][LLR_WIDTH-1:0] read_llr;
  logic [WORD_LANES-1:0] read_mask;
  logic [7:0] read_place;
  logic read_half;
  logic head_valid;
  logic [SLOTS-1:0] head_slot;
  logic head_token;
  logic [1:0] head_kind;
  logic head_half;
  logic head_new;
  logic advance;
  logic [SLOT_BITS-1:0] pkt_slot;
  logic [SLOTS-1:0] following_slot;
  logic [SLOTS-1:0] slot_stay;
  logic [SLOTS-1:0] slot_move;
  logic [COPIES-1:0][SLOTS-1:0] copy_select;
  logic [COPIES-1:0][4:0] copy_rotation;

  // next head among this cycle's closes: offset 0 holds the head's sequence
  // number and offset 1 the one after it, counted from close_base
  logic [1:0][4:0] head_offset;
  logic [1:0][SLOTS-1:0] close_hit;
  logic [1:0] close_any;
  logic [1:0][4:0] close_rotation;
  logic [1:0] first_hit;
  logic [1:0] last_hit;
  logic [4:0] rotation_stay;
  logic [4:0] rotation_move;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      close_hit[p] = '0;
      close_any[p] = 1'b0;
      close_rotation[p] = '0;
      for (int s = 0; s < STREAMS; s++) begin
        logic hit;
        hit = c_pre_close[s] && (c_pre_index[s] == head_offset[p]);
        close_hit[p] = close_hit[p] | (held_slot_hit[s] & {SLOTS{hit}});
        close_any[p] = close_any[p] | hit;
        close_rotation[p] = close_rotation[p] | (c_pre_rotation[s] & {5{hit}});
      end
      for (int j = 0; j < LANES; j++) begin
        logic hit;
        hit = c_closing[j] && (c_lane_index[j] == head_offset[p]);
        close_hit[p] = close_hit[p] | (lane_slot[j] & {SLOTS{hit}});
        close_any[p] = close_any[p] | hit;
        close_rotation[p] = close_rotation[p] | (c_rotation[j] & {5{hit}});
      end
      first_hit[p] = head_offset[p] == 5'h1f;
      last_hit[p] = c_total == head_offset[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_offset[0] <= 5'd0;
      head_offset[1] <= 5'd1;
    end else begin
      for (int p = 0; p < 2; p++) begin
        head_offset[p] <= head_offset[p] + {4'd0, advance} - (c_total & {5{c_valid}}) - {4'd0, c_last_token} - {4'd0, first_token};
      end
    end
  end

  // rotation of the next head: a waiting head keeps its own, closed slots
  // give theirs from storage, this cycle's closes from stage c
  always_comb begin
    rotation_move = close_rotation[1];
    for (int k = 0; k < SLOTS; k++) begin
      rotation_move = rotation_move | (stored_rotation[k] & {5{following_slot[k]}});
    end
    rotation_stay = head_valid ? copy_rotation[0] : close_rotation[0];
  end

  for (genvar g = 0; g < COPIES; g++) begin : g_copy
    rdm_head_copy u_head_copy (
      .clk (clk),
      .rst_n (rst_n),
      .head_valid (head_valid),
      .pkt_valid (pkt_valid),
      .pkt_ready (pkt_ready),
      .select_stay (slot_stay),
      .select_move (slot_move),
      .rotation_stay (rotation_stay),
      .rotation_move (rotation_move),
      .select (copy_select[g]),
      .rotation (copy_rotation[g])
    );
  end

  rdm_slot_store #(
    .READ_COPIES (COPIES)
  ) u_slot_store (
    .clk (clk),
    .scan_en (scan_en),
    .row_high (c_row_high),
    .row_low (c_row_low),
    .row_llr (row_llr),
    .slot_open (c_slot_open),
    .open_place (c_open_place),
    .open_rotation (c_open_rotation),
    .open_half (c_half),
    .read_select (copy_select),
    .read_llr (read_llr),
    .read_mask (read_mask),
    .read_place (read_place),
    .read_half (read_half),
    .rotation (stored_rotation)
  );

  rdm_close_fifo u_close_fifo (
    .clk (clk),
    .rst_n (rst_n),
    .slot_close (slot_close),
    .close_sequence (close_sequence),
    .close_hit (close_hit),
    .close_any (close_any),
    .first_push (c_valid && c_first_token),
    .first_sequence (close_base - 5'd1),
    .first_hit (first_hit),
    .last_push (c_valid && c_last_token),
    .last_sequence (close_base + c_total),
    .last_hit (last_hit),
    .token_half (c_half),
    .token_new (c_new),
    .advance (advance),
    .following_slot (following_slot),
    .slot_stay (slot_stay),
    .slot_move (slot_move),
    .head_valid (head_valid),
    .head_slot (head_slot),
    .head_token (head_token),
    .head_kind (head_kind),
    .head_half (head_half),
    .head_new (head_new)
  );

  // back to lane order: lane l sits at position l + rotation; each group of
  // lanes switches on its own copy of the rotation
  logic [WORD_LANES-1:0][LLR_WIDTH:0] rotated;

  always_comb begin
    logic [WORD_LANES-1:0][LLR_WIDTH:0] stage;
    for (int l = 0; l < WORD_LANES; l++) begin
      stage[l] = {read_mask[l], read_llr[l]};
    end
    for (int b = 0; b < 5; b++) begin
      logic [WORD_LANES-1:0][LLR_WIDTH:0] shifted;
      for (int l = 0; l < WORD_LANES; l++) begin
        shifted[l] = copy_rotation[l * COPIES / WORD_LANES][b] ? stage[(l + (1 << b)) % WORD_LANES] : stage[l];
      end
      stage = shifted;
    end
    rotated = stage;
  end

  logic [SLOT_BITS-1:0] head_index;

  always_comb begin
    head_index = '0;
    for (int k = 0; k < SLOTS; k++) begin
      head_index = head_index | (SLOT_BITS'(k) & {SLOT_BITS{head_slot[k]}});
    end
  end

  assign advance = head_valid && (!pkt_valid || pkt_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_valid <= 1'b0;
    end else begin
      if (advance) begin
        pkt_valid <= 1'b1;
      end else if (pkt_ready) begin
        pkt_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      pkt_kind <= head_token ? head_kind : KIND_PACKET;
      pkt_half <= head_token ? head_half : read_half;
      pkt_new <= head_token && head_new;
      pkt_col <= read_place[7:4];
      pkt_word <= read_place[3:0];
      for (int l = 0; l < WORD_LANES; l++) begin
        pkt_llr[LLR_WIDTH*l +: LLR_WIDTH] <= rotated[l][LLR_WIDTH-1:0];
        pkt_mask[l] <= rotated[l][LLR_WIDTH];
      end
      pkt_slot <= head_index;
    end
  end

  // a packet taken returns its slot
  assign free_push = pkt_valid && pkt_ready && (pkt_kind == KIND_PACKET);
  assign free_slot = pkt_slot;

  // the credit leaves unregistered because the slice registers it at its pin
  assign credit = free_push;

endmodule
