module rdm_tb_source (
  input  logic clk,
  input  longint cycle,
  input  logic desc_ready,
  input  logic llr_ready,
  output logic desc_valid,
  output logic desc_bg,
  output logic [8:0] desc_zc,
  output logic [3:0] desc_qm,
  output logic [1:0] desc_rv,
  output logic [19:0] desc_e,
  output logic [14:0] desc_ncb,
  output logic [13:0] desc_filler,
  output logic desc_new,
  output logic desc_half,
  output logic llr_valid,
  output logic [95:0] llr_data
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_BLOCKS = 256;
  localparam int MAX_BEATS = 8192;

  logic [67:0] desc_mem [MAX_BLOCKS];
  logic [95:0] llr_mem [MAX_BEATS];
  logic [31:0] count_mem [4];

  int blocks = 0;
  int beats = 0;
  longint total_llrs = 0;
  longint window_llrs = 0;
  int window_first_beat = 0;
  longint window_first_cycle = -1;

  // run controls, set by the test program
  bit running = 0;
  int beat_rate = 1024;
  int desc_limit = MAX_BLOCKS;

  int next_desc = 0;
  int next_beat = 0;
  bit llr_held = 0;
  longint first_desc_cycle = -1;
  longint first_beat_cycle = -1;
  longint last_beat_cycle = -1;
  realtime first_beat_time = 0;
  realtime last_beat_time = 0;

  initial begin
    desc_valid = 0;
    desc_bg = 0;
    desc_zc = 0;
    desc_qm = 0;
    desc_rv = 0;
    desc_e = 0;
    desc_ncb = 0;
    desc_filler = 0;
    desc_new = 0;
    desc_half = 0;
    llr_valid = 0;
    llr_data = 0;
  end

  task automatic load(input string dir, output bit ok);
    for (int i = 0; i < 4; i++) begin
      count_mem[i] = 0;
    end
    $readmemh({dir, "/count.hex"}, count_mem);
    blocks = int'(count_mem[0]);
    beats = int'(count_mem[1]);
    ok = blocks > 0 && blocks <= MAX_BLOCKS && beats <= MAX_BEATS;
    if (!ok) begin
      $display("ERROR %s/count.hex: %0d blocks and %0d beats do not fit the bench", dir, blocks, beats);
      return;
    end

    for (int i = 0; i < blocks; i++) begin
      desc_mem[i] = '1;
    end
    $readmemh({dir, "/desc.hex"}, desc_mem, 0, blocks - 1);
    if (beats > 0) begin
      $readmemh({dir, "/llr.hex"}, llr_mem, 0, beats - 1);
    end

    total_llrs = 0;
    for (int i = 0; i < blocks; i++) begin
      if (desc_mem[i][67]) begin
        $display("ERROR %s/desc.hex: line %0d is missing or not a descriptor", dir, i);
        ok = 0;
      end
      total_llrs += longint'(desc_mem[i][50:31]);
    end

    // the throughput window leaves out the first block, which carries the first setup
    window_first_beat = blocks > 1 ? (int'(desc_mem[0][50:31]) + 15) / 16 : 0;
    window_llrs = blocks > 1 ? total_llrs - longint'(desc_mem[0][50:31]) : total_llrs;
  endtask

  // start again from the first block, as after a core reset
  task automatic restart();
    next_desc = 0;
    next_beat = 0;
    llr_held = 0;
    first_desc_cycle = -1;
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    window_first_cycle = -1;
  endtask

  function automatic bit finished();
    return next_desc == blocks && next_beat == beats;
  endfunction

  // descriptors
  always @(negedge clk) begin
    logic [67:0] fields;
    if (!running || next_desc >= blocks || next_desc >= desc_limit) begin
      desc_valid = 0;
    end else begin
      fields = desc_mem[next_desc];
      desc_valid = 1;
      desc_bg = fields[66];
      desc_zc = fields[65:57];
      desc_qm = fields[56:53];
      desc_rv = fields[52:51];
      desc_e = fields[50:31];
      desc_ncb = fields[30:16];
      desc_filler = fields[15:2];
      desc_new = fields[1];
      desc_half = fields[0];
    end

    if (desc_valid && desc_ready) begin
      if (first_desc_cycle < 0) begin
        first_desc_cycle = cycle;
      end
      next_desc++;
    end
  end

  // LLR beats
  always @(negedge clk) begin
    if (!running || next_beat >= beats) begin
      llr_valid = 0;
    end else if (llr_held || $urandom_range(1023) < beat_rate) begin
      llr_valid = 1;
      llr_data = llr_mem[next_beat];
    end else begin
      llr_valid = 0;
    end

    llr_held = llr_valid && !llr_ready;
    if (llr_valid && llr_ready) begin
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
        first_beat_time = $realtime;
      end
      if (next_beat == window_first_beat) begin
        window_first_cycle = cycle;
      end
      last_beat_cycle = cycle;
      last_beat_time = $realtime;
      next_beat++;
    end
  end

endmodule
