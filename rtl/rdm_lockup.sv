module rdm_lockup #(
  parameter int WIDTH = 1
) (
  input  logic clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // kit cells, open while the clock is low: a bit shifted in on one rising
  // edge is held until the falling edge, which covers the next register on
  // the chain while its clock lags by less than half a period
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    DLLx1_ASAP7_75t_R u_latch (
      .CLK (clk),
      .D (d[bit_index]),
      .Q (q[bit_index])
    );
  end

endmodule
