module rdm_tb_reader #(
  parameter int SLICE = 0
) (
  input  logic clk,
  input  longint cycle,
  input  logic [2:0] mode,
  input  int rate,
  input  int range_rate,
  input  logic latest_half,
  input  logic combining_half,
  input  logic bank_parity,
  input  logic [1:0] policy,
  input  logic check_enable,
  input  logic rd_valid,
  output logic req_valid,
  output logic req_half,
  output logic [3:0] req_col,
  output logic [3:0] req_word
);

  timeunit 1ns;
  timeprecision 1ps;

  // request modes
  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] WALK_LATEST = 3'd1;
  localparam logic [2:0] WALK_COMBINING = 3'd2;
  localparam logic [2:0] RANDOM_COMBINING = 3'd3;
  localparam logic [2:0] RANDOM_ANY = 3'd4;
  localparam logic [2:0] SWEEP = 3'd5;
  localparam logic [2:0] ONE_BANK = 3'd6;

  // answer rules for a request, from the core reset timing
  localparam logic [1:0] MUST_ANSWER = 2'd0;
  localparam logic [1:0] MUST_IGNORE = 2'd1;

  int walk = 0;
  int sweep = 0;
  bit sweep_done = 0;
  int errors = 0;
  int out_of_range = 0;

  // requests made in the last four cycles, newest first
  logic made [4];
  logic [1:0] made_policy [4];

  initial begin
    req_valid = 0;
    req_half = 0;
    req_col = 0;
    req_word = 0;
    for (int i = 0; i < 4; i++) begin
      made[i] = 0;
      made_policy[i] = MUST_ANSWER;
    end
  end

  task automatic start_sweep();
    sweep = 0;
    sweep_done = 0;
  endtask

  function automatic void pick_random(input logic half);
    req_half = half;
    if ($urandom_range(1023) < range_rate) begin
      req_col = 4'($urandom_range(15));
      req_word = 4'($urandom_range(15));
      if (req_col <= 8 && req_word <= 11) begin
        req_word = 4'($urandom_range(15, 12));
      end
    end else begin
      req_col = 4'($urandom_range(8));
      req_word = 4'($urandom_range(11));
    end
  endfunction

  // request generation
  always @(negedge clk) begin
    req_valid = 0;
    case (mode)
      WALK_LATEST, WALK_COMBINING: begin
        if ($urandom_range(1023) < rate) begin
          req_valid = 1;
          req_half = mode == WALK_LATEST ? latest_half : combining_half;
          req_col = 4'(walk / 12);
          req_word = 4'(walk % 12);
          walk = walk == 107 ? 0 : walk + 1;
        end
      end
      RANDOM_COMBINING, RANDOM_ANY: begin
        if ($urandom_range(1023) < rate) begin
          req_valid = 1;
          pick_random(mode == RANDOM_ANY ? 1'($urandom_range(1)) : combining_half);
        end
      end
      // words of bank 2h + bank_parity only, since the bank is c[0] xor w[0]
      ONE_BANK: begin
        if ($urandom_range(1023) < rate) begin
          req_valid = 1;
          req_half = combining_half;
          req_col = 4'($urandom_range(8));
          req_word = 4'($urandom_range(5) * 2) | 4'(req_col[0] ^ bank_parity);
        end
      end
      SWEEP: begin
        if (sweep < 216) begin
          req_valid = 1;
          req_half = sweep >= 108;
          req_col = 4'((sweep % 108) / 12);
          req_word = 4'(sweep % 12);
          sweep++;
        end else begin
          sweep_done = 1;
        end
      end
      default: begin
      end
    endcase
  end

  // every request is answered exactly four cycles later
  always @(posedge clk) begin
    if (made[3] && made_policy[3] == MUST_ANSWER && !rd_valid) begin
      $display("ERROR cycle %0d slice %0d: request of cycle %0d not answered", cycle, SLICE, cycle - 4);
      errors++;
    end
    if (made[3] && made_policy[3] == MUST_IGNORE && rd_valid) begin
      $display("ERROR cycle %0d slice %0d: request of cycle %0d, made in reset, was answered", cycle, SLICE, cycle - 4);
      errors++;
    end
    if (check_enable && !made[3] && rd_valid) begin
      $display("ERROR cycle %0d slice %0d: dec_rd_valid without a request in cycle %0d", cycle, SLICE, cycle - 4);
      errors++;
    end

    for (int i = 3; i > 0; i--) begin
      made[i] = made[i - 1];
      made_policy[i] = made_policy[i - 1];
    end
    made[0] = req_valid;
    made_policy[0] = policy;
    if (req_valid && policy == MUST_ANSWER && (req_col > 8 || req_word > 11)) begin
      out_of_range++;
    end
  end

endmodule
