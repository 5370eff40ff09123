module rdm_free_list
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] pop_count,
  input  logic push,
  input  logic [3:0] push_slot,
  output logic [7:0][3:0] window
);

  logic [SLOTS-1:0][3:0] entry;
  logic [3:0] read_pointer;
  logic [3:0] write_pointer;

  // next eight free slots in allocation order
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      window[m] = entry[4'(read_pointer + 4'(m))];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        entry[k] <= 4'(k);
      end
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      read_pointer <= read_pointer + pop_count;
      if (push) begin
        entry[write_pointer] <= push_slot;
        write_pointer <= write_pointer + 4'd1;
      end
    end
  end

endmodule
