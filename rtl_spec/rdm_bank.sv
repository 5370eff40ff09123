module rdm_bank
  import rdm_pkg::*;
(
  input  logic clk,
  input  logic enable,
  input  logic write,
  input  logic [5:0] line,
  input  logic [WORD_BITS-1:0] write_data,
  output logic [WORD_BITS-1:0] read_data
);

  fakeram7_64x256 u_ram (
    .rd_out (read_data),
    .addr_in (line),
    .we_in (write),
    .wd_in (write_data),
    .clk (clk),
    .ce_in (enable)
  );

endmodule
