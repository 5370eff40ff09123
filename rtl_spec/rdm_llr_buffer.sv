module rdm_llr_buffer (
  input  logic clk,
  input  logic rst_n,

  // port side
  input  logic llr_valid,
  output logic llr_ready,
  input  logic [95:0] llr_data,

  // one pulse for every tag that will take a beat
  input  logic beat_expected,

  // dispatch side
  output logic head_valid,
  output logic [95:0] head_data,
  input  logic pop
);

  localparam int DEPTH = 2;

  logic [95:0] entry [DEPTH];
  logic write_ptr;
  logic read_ptr;
  logic [1:0] count;
  logic [1:0] count_next;
  logic [2:0] waiting;
  logic [2:0] waiting_next;
  logic push;

  assign push = llr_valid && llr_ready;
  assign count_next = count + 2'(push) - 2'(pop);
  assign waiting_next = waiting + 3'(beat_expected) - 3'(push);

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= llr_data;
    end
  end

  // a beat is taken only once its tag exists, so the stream never waits in the buffer through a block setup
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      waiting <= '0;
      llr_ready <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      count <= count_next;
      waiting <= waiting_next;
      llr_ready <= (count_next < 2'(DEPTH)) && (waiting_next != '0);
    end
  end

  assign head_valid = (count != '0);
  assign head_data = entry[read_ptr];

endmodule
