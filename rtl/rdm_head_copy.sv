// kept as its own level of hierarchy, so that synthesis does not merge the
// copies back into one register
(* keep_hierarchy *)
module rdm_head_copy
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic head_valid,
  input  logic pkt_valid,
  input  logic pkt_ready,
  input  logic [SLOTS-1:0] select_stay,
  input  logic [SLOTS-1:0] select_move,
  input  logic [4:0] rotation_stay,
  input  logic [4:0] rotation_move,
  output logic [SLOTS-1:0] select,
  output logic [4:0] rotation
);

  // each copy decodes the advance on its own, off the packet register's
  // heavily loaded enable
  logic advance;

  assign advance = head_valid && (!pkt_valid || pkt_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      select <= advance ? select_move : select_stay;
    end
  end

  always_ff @(posedge clk) begin
    rotation <= advance ? rotation_move : rotation_stay;
  end

endmodule
