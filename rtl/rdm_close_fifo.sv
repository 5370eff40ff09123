module rdm_close_fifo
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SLOTS-1:0] slot_close,
  input  logic [SLOTS-1:0][4:0] close_sequence,
  input  logic [1:0][SLOTS-1:0] close_hit,
  input  logic [1:0] close_any,
  input  logic first_push,
  input  logic [4:0] first_sequence,
  input  logic [1:0] first_hit,
  input  logic last_push,
  input  logic [4:0] last_sequence,
  input  logic [1:0] last_hit,
  input  logic token_half,
  input  logic token_new,
  input  logic advance,
  output logic [SLOTS-1:0] following_slot,
  output logic [SLOTS-1:0] slot_stay,
  output logic [SLOTS-1:0] slot_move,
  output logic head_valid,
  output logic [SLOTS-1:0] head_slot,
  output logic head_token,
  output logic [1:0] head_kind,
  output logic head_half,
  output logic head_new
);

  localparam int TOKENS = 4;

  // packets and tokens carry a sequence number and leave in its order; at
  // most SLOTS + TOKENS (24) entries are ever outstanding, so five bits never
  // alias
  logic [4:0] head_following;
  logic [SLOTS-1:0] closed;
  logic [SLOTS-1:0][4:0] sequence_number;
  logic [TOKENS-1:0] token_valid;
  logic [TOKENS-1:0][4:0] token_sequence;
  logic [TOKENS-1:0][1:0] token_kind;
  logic [TOKENS-1:0] token_half_flag;
  logic [TOKENS-1:0] token_new_flag;
  logic [1:0] token_pointer;
  logic [TOKENS-1:0] token_head;

  // the head is registered, so the next one is found a cycle ahead: index 0
  // matches the head's own number and index 1 the number after it, and the
  // advance picks one; the closes and tokens arriving this cycle come in
  // through close_hit, first_hit and last_hit
  logic [1:0][TOKENS-1:0] token_choice;
  logic [TOKENS-1:0] token_next;
  logic [TOKENS-1:0] token_following;
  logic [TOKENS-1:0] first_here;
  logic [TOKENS-1:0] last_here;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      following_slot[k] = closed[k] && (sequence_number[k] == head_following);
    end
    slot_stay = head_slot | close_hit[0];
    slot_move = following_slot | close_hit[1];
  end

  always_comb begin
    for (int t = 0; t < TOKENS; t++) begin
      token_following[t] = token_valid[t] && (token_sequence[t] == head_following);
      first_here[t] = first_push && (token_pointer == 2'(t));
      last_here[t] = last_push && (2'(token_pointer + {1'b0, first_push}) == 2'(t));
      for (int p = 0; p < 2; p++) begin
        if (last_here[t]) begin
          token_choice[p][t] = last_hit[p];
        end else if (first_here[t]) begin
          token_choice[p][t] = first_hit[p];
        end else begin
          token_choice[p][t] = (p == 1) ? token_following[t] : token_head[t];
        end
      end
    end
    token_next = advance ? token_choice[1] : token_choice[0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_slot <= '0;
      token_head <= '0;
      head_valid <= 1'b0;
    end else begin
      head_slot <= advance ? slot_move : slot_stay;
      token_head <= token_next;
      if (advance) begin
        head_valid <= (|following_slot) || close_any[1] || (|token_choice[1]);
      end else begin
        head_valid <= (|head_slot) || close_any[0] || (|token_choice[0]);
      end
    end
  end

  // head outputs
  always_comb begin
    head_token = |token_head;
    head_kind = '0;
    head_half = 1'b0;
    head_new = 1'b0;
    for (int t = 0; t < TOKENS; t++) begin
      head_kind = head_kind | (token_kind[t] & {2{token_head[t]}});
      head_half = head_half | (token_half_flag[t] & token_head[t]);
      head_new = head_new | (token_new_flag[t] & token_head[t]);
    end
  end

  // packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= '0;
      head_following <= 5'd1;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_close[k]) begin
          closed[k] <= 1'b1;
        end else if (advance && head_slot[k]) begin
          closed[k] <= 1'b0;
        end
      end
      if (advance) begin
        head_following <= head_following + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (slot_close[k]) begin
        sequence_number[k] <= close_sequence[k];
      end
    end
  end

  // tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_valid <= '0;
      token_pointer <= '0;
    end else begin
      for (int t = 0; t < TOKENS; t++) begin
        if (first_here[t] || last_here[t]) begin
          token_valid[t] <= 1'b1;
        end else if (advance && token_head[t]) begin
          token_valid[t] <= 1'b0;
        end
      end
      token_pointer <= token_pointer + {1'b0, first_push} + {1'b0, last_push};
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TOKENS; t++) begin
      if (first_here[t]) begin
        token_sequence[t] <= first_sequence;
        token_kind[t] <= KIND_FIRST;
        token_half_flag[t] <= token_half;
        token_new_flag[t] <= token_new;
      end
      if (last_here[t]) begin
        token_sequence[t] <= last_sequence;
        token_kind[t] <= KIND_LAST;
        token_half_flag[t] <= token_half;
        token_new_flag[t] <= token_new;
      end
    end
  end

endmodule
