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

  // stage a: lane relations within the part

  logic [LANES-1:0] in_present;
  logic [LANES-1:0] in_own;
  logic [LANES-1:0][2:0] in_stream;
  logic [LANES-1:0][7:0] in_place;
  logic [LANES-1:0][LANES-1:0] in_earlier;
  logic [LANES-1:0] in_later;
  logic [LANES-1:0] in_lead;
  logic [LANES-1:0] in_link;
  logic [LANES-1:0][3:0] in_rank;
  logic [STREAMS-1:0] in_has;
  logic [STREAMS-1:0][4:0] in_count;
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

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic found;
      logic previous_own;
      logic [7:0] previous_place;
      found = 1'b0;
      previous_own = 1'b0;
      previous_place = '0;
      for (int d = 0; d < DISTANCES; d++) begin
        if (j >= DISTANCE[d]) begin
          logic hit;
          hit = in_earlier[j][j - DISTANCE[d]] && !found;
          previous_own = previous_own | (hit && in_own[j - DISTANCE[d]]);
          previous_place = previous_place | (in_place[j - DISTANCE[d]] & {8{hit}});
          found = found | in_earlier[j][j - DISTANCE[d]];
        end
      end
      in_lead[j] = in_present[j] && !(|in_earlier[j]);
      in_link[j] = in_own[j] && previous_own && (previous_place == in_place[j]);
      in_rank[j] = 4'($countones(in_earlier[j]));
      in_later[j] = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        in_later[j] = in_later[j] | in_earlier[k][j];
      end
    end
  end

  // last lane of each stream
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      logic [LANES-1:0] member;
      for (int j = 0; j < LANES; j++) begin
        member[j] = in_present[j] && (in_stream[j] == 3'(s));
      end
      in_has[s] = |member;
      in_count[s] = 5'($countones(member));
      in_tail_own[s] = |(member & ~in_later & in_own);
      in_tail_place[s] = '0;
      for (int j = 0; j < LANES; j++) begin
        in_tail_place[s] = in_tail_place[s] | (in_place[j] & {8{member[j] && !in_later[j]}});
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
  logic [LANES-1:0][3:0] a_rank;
  logic [LANES-1:0][2:0] a_stream;
  logic [LANES-1:0][7:0] a_place;
  logic [LANES-1:0][4:0] a_lane;
  logic [LANES-1:0][LLR_WIDTH-1:0] a_llr;
  logic [STREAMS-1:0] a_open;
  logic [STREAMS-1:0][4:0] a_count;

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
    a_rank <= in_rank;
    a_stream <= in_stream;
    a_place <= in_place;
    a_lane <= bc_lane;
    a_llr <= bc_llr;
    a_open <= open_now;
    a_count <= in_count;
  end

  // stage b: runs, closes and slot positions

  logic [STREAMS-1:0][4:0] stream_step;
  logic [STREAMS-1:0][4:0] step_now;
  logic [STREAMS-1:0] pre_close;
  logic [LANES-1:0] opens;
  logic [LANES-1:0] breaks;
  logic [LANES-1:0] closing;
  logic [LANES-1:0] has_head;
  logic [LANES-1:0][3:0] head_lane;
  logic [LANES-1:0][2:0] open_index;
  logic [3:0] open_total;
  logic [LANES-1:0][3:0] inner;
  logic [LANES-1:0][4:0] position;
  logic [LANES-1:0] tail;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      step_now[s] = a_first ? stream_offset(s) : stream_step[s];
    end
    for (int j = 0; j < LANES; j++) begin
      opens[j] = a_own[j] && !a_continues[j];
      breaks[j] = a_present[j] && !a_continues[j];
      position[j] = step_now[a_stream[j]] + 5'(a_rank[j]);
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
      head_lane[j] = '0;
      for (int i = 0; i < LANES; i++) begin
        head_lane[j] = head_lane[j] | (4'(i) & {4{select[i]}});
      end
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
      open_index[i] = 3'($countones(opens & below));
      inner[i] = 4'($countones(a_earlier[i] & opens));
    end
    open_total = 4'($countones(opens));
  end

  always_ff @(posedge clk) begin
    if (a_valid) begin
      for (int s = 0; s < STREAMS; s++) begin
        stream_step[s] <= step_now[s] + a_count[s];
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
  logic [LANES-1:0][3:0] b_head_lane;
  logic [LANES-1:0][2:0] b_open_index;
  logic [3:0] b_open_total;
  logic [LANES-1:0][3:0] b_inner;
  logic [LANES-1:0][2:0] b_stream;
  logic [LANES-1:0][4:0] b_position;
  logic [LANES-1:0][4:0] b_lane;
  logic [LANES-1:0][7:0] b_place;
  logic [LANES-1:0][LLR_WIDTH-1:0] b_llr;
  logic [STREAMS-1:0] b_pre_close;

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
    b_head_lane <= head_lane;
    b_open_index <= open_index;
    b_open_total <= open_total;
    b_inner <= inner;
    b_stream <= a_stream;
    b_position <= position;
    b_lane <= a_lane;
    b_place <= a_place;
    b_llr <= a_llr;
    b_pre_close <= pre_close;
  end

  // stage c: slot allocation and close order

  logic [7:0][SLOT_BITS-1:0] free_window;
  logic free_push;
  logic [SLOT_BITS-1:0] free_slot;
  logic [STREAMS-1:0][SLOT_BITS-1:0] held_slot;
  logic [4:0] sequence_next;

  logic [LANES-1:0][SLOT_BITS-1:0] slot;
  logic [STREAMS-1:0][4:0] pre_sequence;
  logic [LANES-1:0][4:0] lane_offset;
  logic first_token;
  logic last_token;
  logic [4:0] close_base;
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
      logic [2:0] head_index;
      head_index = b_open_index[b_head_lane[j]];
      slot[j] = b_has_head[j] ? free_window[head_index] : held_slot[b_stream[j]];
    end
  end

  // close sequence numbers: stream by stream, the held slot first
  always_comb begin
    first_token = b_valid && b_first;
    last_token = b_valid && b_last;
    close_base = sequence_next + {4'd0, first_token};
    for (int s = 0; s < STREAMS; s++) begin
      logic [STREAMS-1:0] lower_streams;
      logic [LANES-1:0] lower_lanes;
      lower_streams = (STREAMS'(1) << s) - STREAMS'(1);
      for (int j = 0; j < LANES; j++) begin
        lower_lanes[j] = b_stream[j] < 3'(s);
      end
      pre_sequence[s] = close_base + 5'($countones({b_pre_close & lower_streams, b_closing & lower_lanes}));
    end
    close_total = 5'($countones({b_pre_close, b_closing}));
    for (int j = 0; j < LANES; j++) begin
      lane_offset[j] = 5'(b_inner[j]) + {4'd0, b_pre_close[b_stream[j]]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_next <= '0;
    end else if (b_valid) begin
      sequence_next <= close_base + close_total + {4'd0, last_token};
    end
  end

  // a stream ending on its own lane keeps that lane's slot open
  logic [STREAMS-1:0] held_update;
  logic [STREAMS-1:0][SLOT_BITS-1:0] held_next;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      held_update[s] = 1'b0;
      held_next[s] = '0;
      for (int j = 0; j < LANES; j++) begin
        logic hit;
        hit = b_tail_own[j] && (b_stream[j] == 3'(s));
        held_update[s] = held_update[s] | hit;
        held_next[s] = held_next[s] | (slot[j] & {SLOT_BITS{hit}});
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

  logic c_valid;
  logic c_half;
  logic c_new;
  logic c_first_token;
  logic c_last_token;
  logic [4:0] c_first_sequence;
  logic [4:0] c_last_sequence;
  logic [LANES-1:0] c_own;
  logic [LANES-1:0] c_opens;
  logic [LANES-1:0] c_closing;
  logic [LANES-1:0][SLOT_BITS-1:0] c_slot;
  logic [LANES-1:0][4:0] c_position;
  logic [LANES-1:0][4:0] c_rotation;
  logic [LANES-1:0][7:0] c_place;
  logic [LANES-1:0][2:0] c_stream;
  logic [LANES-1:0][4:0] c_lane_offset;
  logic [LANES-1:0][LLR_WIDTH-1:0] c_llr;
  logic [STREAMS-1:0] c_pre_close;
  logic [STREAMS-1:0][SLOT_BITS-1:0] c_pre_slot;
  logic [STREAMS-1:0][4:0] c_pre_sequence;

  // the closes and the lane ownership act in stage d without c_valid, so a
  // reset of one cycle must clear them too
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_own <= '0;
      c_closing <= '0;
      c_pre_close <= '0;
    end else begin
      c_valid <= b_valid;
      c_own <= b_own & {LANES{b_valid}};
      c_closing <= b_closing & {LANES{b_valid}};
      c_pre_close <= b_pre_close & {STREAMS{b_valid}};
    end
  end

  always_ff @(posedge clk) begin
    c_half <= b_half;
    c_new <= b_new;
    c_first_token <= first_token;
    c_last_token <= last_token;
    c_first_sequence <= sequence_next;
    c_last_sequence <= close_base + close_total;
    c_opens <= b_opens & {LANES{b_valid}};
    c_slot <= slot;
    c_position <= b_position;
    for (int j = 0; j < LANES; j++) begin
      c_rotation[j] <= b_position[j] - b_lane[j];
    end
    c_place <= b_place;
    c_stream <= b_stream;
    c_lane_offset <= lane_offset;
    c_llr <= b_llr;
    c_pre_slot <= held_slot;
    c_pre_sequence <= pre_sequence;
  end

  // stage d: shared row, slot writes and closes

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

  logic [LANES-1:0][WORD_LANES-1:0] lane_position;
  logic [LANES-1:0][SLOTS-1:0] lane_slot;
  logic [STREAMS-1:0][SLOTS-1:0] held_slot_hit;
  logic [LANES-1:0][4:0] lane_sequence;
  logic [WORD_LANES-1:0][LLR_WIDTH-1:0] row_llr;
  logic [WORD_LANES-1:0][SLOT_BITS-1:0] row_slot;
  logic [WORD_LANES-1:0] row_valid;
  logic [SLOTS-1:0][WORD_LANES-1:0] write_enable;
  logic [SLOTS-1:0] slot_open;
  logic [SLOTS-1:0][7:0] open_place;
  logic [SLOTS-1:0][4:0] open_rotation;
  logic [SLOTS-1:0] slot_close;
  logic [SLOTS-1:0][4:0] close_sequence;

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      lane_position[j] = decode_position(c_position[j]) & {WORD_LANES{c_own[j]}};
      lane_slot[j] = decode_slot(c_slot[j]);
      lane_sequence[j] = c_pre_sequence[c_stream[j]] + c_lane_offset[j];
    end
    for (int s = 0; s < STREAMS; s++) begin
      held_slot_hit[s] = decode_slot(c_pre_slot[s]) & {SLOTS{c_pre_close[s]}};
    end
  end

  always_comb begin
    for (int r = 0; r < WORD_LANES; r++) begin
      row_llr[r] = '0;
      row_slot[r] = '0;
      row_valid[r] = 1'b0;
      for (int j = 0; j < LANES; j++) begin
        row_llr[r] = row_llr[r] | (c_llr[j] & {LLR_WIDTH{lane_position[j][r]}});
        row_slot[r] = row_slot[r] | (c_slot[j] & {SLOT_BITS{lane_position[j][r]}});
        row_valid[r] = row_valid[r] | lane_position[j][r];
      end
    end
    for (int r = 0; r < WORD_LANES; r++) begin
      logic [SLOTS-1:0] target;
      target = decode_slot(row_slot[r]) & {SLOTS{row_valid[r]}};
      for (int k = 0; k < SLOTS; k++) begin
        write_enable[k][r] = target[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_open[k] = 1'b0;
      open_place[k] = '0;
      open_rotation[k] = '0;
      slot_close[k] = 1'b0;
      close_sequence[k] = '0;
      for (int j = 0; j < LANES; j++) begin
        logic open_hit;
        logic close_hit;
        open_hit = c_opens[j] && lane_slot[j][k];
        close_hit = c_closing[j] && lane_slot[j][k];
        slot_open[k] = slot_open[k] | open_hit;
        open_place[k] = open_place[k] | (c_place[j] & {8{open_hit}});
        open_rotation[k] = open_rotation[k] | (c_rotation[j] & {5{open_hit}});
        slot_close[k] = slot_close[k] | close_hit;
        close_sequence[k] = close_sequence[k] | (lane_sequence[j] & {5{close_hit}});
      end
      for (int s = 0; s < STREAMS; s++) begin
        slot_close[k] = slot_close[k] | held_slot_hit[s][k];
        close_sequence[k] = close_sequence[k] | (c_pre_sequence[s] & {5{held_slot_hit[s][k]}});
      end
    end
  end

  // storage, close order and packet register

  logic [WORD_LANES-1:0][LLR_WIDTH-1:0] read_llr;
  logic [WORD_LANES-1:0] read_mask;
  logic [7:0] read_place;
  logic [4:0] read_rotation;
  logic read_half;
  logic head_valid;
  logic [SLOTS-1:0] head_slot;
  logic head_token;
  logic [1:0] head_kind;
  logic head_half;
  logic head_new;
  logic advance;
  logic [SLOT_BITS-1:0] pkt_slot;

  rdm_slot_store u_slot_store (
    .clk (clk),
    .scan_en (scan_en),
    .write_enable (write_enable),
    .row_llr (row_llr),
    .slot_open (slot_open),
    .open_place (open_place),
    .open_rotation (open_rotation),
    .open_half (c_half),
    .read_select (head_slot),
    .read_llr (read_llr),
    .read_mask (read_mask),
    .read_place (read_place),
    .read_rotation (read_rotation),
    .read_half (read_half)
  );

  rdm_close_fifo u_close_fifo (
    .clk (clk),
    .rst_n (rst_n),
    .slot_close (slot_close),
    .close_sequence (close_sequence),
    .first_push (c_valid && c_first_token),
    .first_sequence (c_first_sequence),
    .last_push (c_valid && c_last_token),
    .last_sequence (c_last_sequence),
    .token_half (c_half),
    .token_new (c_new),
    .advance (advance),
    .head_valid (head_valid),
    .head_slot (head_slot),
    .head_token (head_token),
    .head_kind (head_kind),
    .head_half (head_half),
    .head_new (head_new)
  );

  // back to lane order: lane l sits at position l + rotation
  logic [WORD_LANES-1:0][LLR_WIDTH:0] rotated;

  always_comb begin
    logic [WORD_LANES-1:0][LLR_WIDTH:0] stage;
    for (int l = 0; l < WORD_LANES; l++) begin
      stage[l] = {read_mask[l], read_llr[l]};
    end
    for (int b = 0; b < 5; b++) begin
      logic [WORD_LANES-1:0][LLR_WIDTH:0] shifted;
      for (int l = 0; l < WORD_LANES; l++) begin
        shifted[l] = stage[(l + (1 << b)) % WORD_LANES];
      end
      if (read_rotation[b]) begin
        stage = shifted;
      end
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
