module rdm_lane_walker (
  input  logic clk,
  input  logic load,
  input  logic advance,

  // start of a block
  input  logic [15:0] load_position,
  input  logic [4:0] load_fe_col,

  // constants of this lane's advance, indexed by region, column in [15:9] and offset in [8:0]
  input  logic [8:0] zc,
  input  logic [31:0] threshold_low,
  input  logic [31:0] threshold_high,
  input  logic [15:0] step_stay,
  input  logic [31:0] step_cross,
  input  logic [15:0] step_wrap,

  output logic [6:0] col,
  output logic [8:0] offset
);

  // region 1: at or above the filler range
  logic region;

  logic [15:0] low;
  logic [15:0] high;
  logic [15:0] crossing;
  logic below_low;
  logic below_high;
  logic [9:0] stay_offset;
  logic [9:0] cross_offset;
  logic [9:0] wrap_offset;
  logic [9:0] offset_pick;
  logic [6:0] col_step;
  logic [6:0] col_next;
  logic [8:0] offset_next;

  // offsets stay below 512, so column and offset compare as one number
  function automatic logic below(input logic [6:0] pos_col, input logic [8:0] pos_off, input logic [15:0] limit);
    below = {pos_col, pos_off} < limit;
  endfunction

  // offset plus a step offset, reduced below zc, with the column carry on top
  function automatic logic [9:0] moved(input logic [8:0] pos_off, input logic [8:0] step_off, input logic [8:0] size);
    logic [9:0] sum;
    logic [9:0] over;
    sum = {1'b0, pos_off} + {1'b0, step_off};
    over = sum - {1'b0, size};
    moved = over[9] ? {1'b0, sum[8:0]} : {1'b1, over[8:0]};
  endfunction

  assign low = region ? threshold_low[31:16] : threshold_low[15:0];
  assign high = region ? threshold_high[31:16] : threshold_high[15:0];
  assign crossing = region ? step_cross[31:16] : step_cross[15:0];

  // offsets of the three candidates in parallel with the compares, column after the choice
  assign below_low = below(col, offset, low);
  assign below_high = below(col, offset, high);
  assign stay_offset = moved(offset, step_stay[8:0], zc);
  assign cross_offset = moved(offset, crossing[8:0], zc);
  assign wrap_offset = moved(offset, step_wrap[8:0], zc);

  always_comb begin
    if (below_low) begin
      offset_pick = stay_offset;
      col_step = step_stay[15:9];
    end else if (below_high) begin
      offset_pick = cross_offset;
      col_step = crossing[15:9];
    end else begin
      offset_pick = wrap_offset;
      col_step = step_wrap[15:9];
    end
    offset_next = offset_pick[8:0];
    col_next = col + col_step + {6'd0, offset_pick[9]};
  end

  always_ff @(posedge clk) begin
    if (load) begin
      col <= load_position[15:9];
      offset <= load_position[8:0];
      region <= load_position[15:9] >= {2'b0, load_fe_col};
    end else if (advance) begin
      col <= col_next;
      offset <= offset_next;
      region <= region ^ (!below_low && below_high);
    end
  end

endmodule
