module rdm_free_list
  import rdm_pkg::*;
#(
  parameter int SLOT_BITS = $clog2(SLOTS)
)
(
  input  logic clk,
  input  logic rst_n,
  input  logic [3:0] pop_count,
  input  logic push,
  input  logic [SLOT_BITS-1:0] push_slot,
  output logic [7:0][SLOT_BITS-1:0] window
);

  // both pointers are one-hot rings, so a pool that is not a power of two
  // wraps without an adder and each window entry is a plain and-or
  logic [SLOTS-1:0][SLOT_BITS-1:0] entry;
  logic [SLOTS-1:0] read_ring;
  logic [SLOTS-1:0] write_ring;
  logic [SLOTS-1:0] read_next;

  // next eight free slots in allocation order
  always_comb begin
    for (int m = 0; m < 8; m++) begin
      window[m] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        window[m] = window[m] | (entry[(k + m) % SLOTS] & {SLOT_BITS{read_ring[k]}});
      end
    end
  end

  // advance past the slots taken
  always_comb begin
    read_next = read_ring;
    for (int c = 1; c <= 8; c++) begin
      if (pop_count == 4'(c)) begin
        for (int k = 0; k < SLOTS; k++) begin
          read_next[k] = read_ring[(k + SLOTS - c) % SLOTS];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        entry[k] <= SLOT_BITS'(k);
      end
      read_ring <= SLOTS'(1);
      write_ring <= SLOTS'(1);
    end else begin
      read_ring <= read_next;
      if (push) begin
        for (int k = 0; k < SLOTS; k++) begin
          if (write_ring[k]) begin
            entry[k] <= push_slot;
          end
        end
        write_ring <= {write_ring[SLOTS-2:0], write_ring[SLOTS-1]};
      end
    end
  end

endmodule
