module rdm_desc_queue (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,

  // port side
  input  logic desc_valid,
  output logic desc_ready,
  input  logic desc_bg,
  input  logic [8:0] desc_zc,
  input  logic [3:0] desc_qm,
  input  logic [1:0] desc_rv,
  input  logic [19:0] desc_e,
  input  logic [14:0] desc_ncb,
  input  logic [13:0] desc_filler,
  input  logic desc_new,
  input  logic desc_half,

  // descriptor unit side
  output logic out_valid,
  input  logic out_ready,
  output logic out_bg,
  output logic [8:0] out_zc,
  output logic [3:0] out_qm,
  output logic [1:0] out_rv,
  output logic [19:0] out_e,
  output logic [14:0] out_ncb,
  output logic [13:0] out_filler,
  output logic out_new,
  output logic out_half
);

  localparam int DEPTH = 2;
  localparam int WIDTH = 67;

  logic [WIDTH-1:0] entry [DEPTH];
  logic write_ptr;
  logic read_ptr;
  logic [1:0] count;
  logic [1:0] count_next;
  logic push;
  logic pop;

  assign push = desc_valid && desc_ready;
  assign pop = out_valid && out_ready;
  assign count_next = count + 2'(push) - 2'(pop);

  // port register
  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= {desc_bg, desc_zc, desc_qm, desc_rv, desc_e, desc_ncb, desc_filler, desc_new, desc_half};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      desc_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      count <= count_next;
      desc_ready <= enable && (count_next < 2'(DEPTH));
    end
  end

  assign out_valid = (count != '0);
  assign {out_bg, out_zc, out_qm, out_rv, out_e, out_ncb, out_filler, out_new, out_half} = entry[read_ptr];

endmodule
