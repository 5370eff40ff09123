module rdm_close_fifo
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [SLOTS-1:0] slot_close,
  input  logic [SLOTS-1:0][4:0] close_sequence,
  input  logic first_push,
  input  logic [4:0] first_sequence,
  input  logic last_push,
  input  logic [4:0] last_sequence,
  input  logic token_half,
  input  logic token_new,
  input  logic advance,
  output logic head_valid,
  output logic [SLOTS-1:0] head_slot,
  output logic head_token,
  output logic [1:0] head_kind,
  output logic head_half,
  output logic head_new
);

  localparam int TOKENS = 4;

  // packets and tokens carry a sequence number, and the head is the entry
  // holding the next number; at most SLOTS + TOKENS (24) entries are ever
  // outstanding, so five bits never alias
  logic [4:0] head_sequence;
  logic [SLOTS-1:0] closed;
  logic [SLOTS-1:0][4:0] sequence_number;
  logic [TOKENS-1:0] token_valid;
  logic [TOKENS-1:0][4:0] token_sequence;
  logic [TOKENS-1:0][1:0] token_kind;
  logic [TOKENS-1:0] token_half_flag;
  logic [TOKENS-1:0] token_new_flag;
  logic [1:0] token_pointer;
  logic [TOKENS-1:0] token_hit;

  // head match
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      head_slot[k] = closed[k] && (sequence_number[k] == head_sequence);
    end
    for (int t = 0; t < TOKENS; t++) begin
      token_hit[t] = token_valid[t] && (token_sequence[t] == head_sequence);
    end
    head_token = |token_hit;
    head_valid = (|head_slot) || head_token;
    head_kind = '0;
    head_half = 1'b0;
    head_new = 1'b0;
    for (int t = 0; t < TOKENS; t++) begin
      head_kind = head_kind | (token_kind[t] & {2{token_hit[t]}});
      head_half = head_half | (token_half_flag[t] & token_hit[t]);
      head_new = head_new | (token_new_flag[t] & token_hit[t]);
    end
  end

  // packets
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closed <= '0;
      head_sequence <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_close[k]) begin
          closed[k] <= 1'b1;
        end else if (advance && head_slot[k]) begin
          closed[k] <= 1'b0;
        end
      end
      if (advance) begin
        head_sequence <= head_sequence + 5'd1;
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
        if (advance && token_hit[t]) begin
          token_valid[t] <= 1'b0;
        end
      end
      if (first_push) begin
        token_valid[token_pointer] <= 1'b1;
      end
      if (last_push) begin
        token_valid[2'(token_pointer + {1'b0, first_push})] <= 1'b1;
      end
      token_pointer <= token_pointer + {1'b0, first_push} + {1'b0, last_push};
    end
  end

  always_ff @(posedge clk) begin
    if (first_push) begin
      token_sequence[token_pointer] <= first_sequence;
      token_kind[token_pointer] <= KIND_FIRST;
      token_half_flag[token_pointer] <= token_half;
      token_new_flag[token_pointer] <= token_new;
    end
    if (last_push) begin
      token_sequence[2'(token_pointer + {1'b0, first_push})] <= last_sequence;
      token_kind[2'(token_pointer + {1'b0, first_push})] <= KIND_LAST;
      token_half_flag[2'(token_pointer + {1'b0, first_push})] <= token_half;
      token_new_flag[2'(token_pointer + {1'b0, first_push})] <= token_new;
    end
  end

endmodule
