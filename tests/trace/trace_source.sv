module trace_source (
  input  logic clk,
  input  logic running,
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

  // bit 67 of a descriptor and bit 96 of a beat are zero in every file line, so a line that
  // the file does not supply keeps the all-ones fill and is caught
  logic [67:0] desc_mem [MAX_BLOCKS];
  logic [96:0] llr_mem [MAX_BEATS];
  logic [31:0] count_mem [4];
  logic [23:0] block_beats [MAX_BLOCKS];

  int blocks = 0;
  int beats = 0;
  int next_desc = 0;
  int next_beat = 0;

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

  task automatic load(input string dir, input int limit, output bit ok);
    for (int i = 0; i < 4; i++) begin
      count_mem[i] = 0;
    end
    $readmemh({dir, "/count.hex"}, count_mem);
    blocks = int'(count_mem[0]);
    beats = int'(count_mem[1]);
    ok = blocks > 0 && blocks <= MAX_BLOCKS && beats <= MAX_BEATS;
    if (!ok) begin
      $display("ERROR %s/count.hex: %0d blocks and %0d beats do not fit the testbench", dir, blocks, beats);
      return;
    end

    // first blocks only, with the beats that belong to them
    if (limit > 0 && limit < blocks) begin
      for (int i = 0; i < blocks; i++) begin
        block_beats[i] = '1;
      end
      $readmemh({dir, "/beats.hex"}, block_beats, 0, blocks - 1);
      beats = 0;
      for (int i = 0; i < limit; i++) begin
        if (block_beats[i] === '1) begin
          $display("ERROR %s/beats.hex: line %0d is missing", dir, i);
          ok = 0;
          return;
        end
        beats += int'(block_beats[i]);
      end
      blocks = limit;
    end

    for (int i = 0; i < blocks; i++) begin
      desc_mem[i] = '1;
    end
    $readmemh({dir, "/desc.hex"}, desc_mem, 0, blocks - 1);
    for (int i = 0; i < blocks; i++) begin
      if (desc_mem[i][67]) begin
        $display("ERROR %s/desc.hex: line %0d is missing", dir, i);
        ok = 0;
      end
    end

    for (int i = 0; i < beats; i++) begin
      llr_mem[i] = '1;
    end
    if (beats > 0) begin
      $readmemh({dir, "/llr.hex"}, llr_mem, 0, beats - 1);
    end
    for (int i = 0; i < beats; i++) begin
      if (llr_mem[i][96]) begin
        $display("ERROR %s/llr.hex: line %0d is missing", dir, i);
        ok = 0;
      end
    end
  endtask

  function automatic bit finished();
    return next_desc == blocks && next_beat == beats;
  endfunction

  function automatic logic block_half(input int block);
    return desc_mem[block][0];
  endfunction

  // descriptors back to back
  always @(negedge clk) begin
    logic [67:0] fields;
    desc_valid = running && next_desc < blocks;
    if (desc_valid) begin
      fields = desc_mem[next_desc];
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
      next_desc++;
    end
  end

  // beats back to back
  always @(negedge clk) begin
    llr_valid = running && next_beat < beats;
    if (llr_valid) begin
      llr_data = llr_mem[next_beat][95:0];
    end
    if (llr_valid && llr_ready) begin
      next_beat++;
    end
  end

endmodule
