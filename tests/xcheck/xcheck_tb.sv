`timescale 1ns / 1ps

module xcheck_tb;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 100;
  localparam int TRAFFIC_CYCLES = 400;
  localparam int SCAN_PORTS = 37;
  localparam int MAX_BEATS = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic llr_valid = 1'b0;
  logic [95:0] llr_data = '0;
  logic desc_valid = 1'b0;
  logic desc_bg = 1'b0;
  logic [8:0] desc_zc = '0;
  logic [3:0] desc_qm = '0;
  logic [1:0] desc_rv = '0;
  logic [19:0] desc_e = '0;
  logic [14:0] desc_ncb = '0;
  logic [13:0] desc_filler = '0;
  logic desc_new = 1'b0;
  logic desc_half = 1'b0;
  logic [7:0] dec_req_valid = '0;
  logic [7:0] dec_req_half = '0;
  logic [31:0] dec_req_col = '0;
  logic [31:0] dec_req_word = '0;
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_capture = 1'b0;
  logic ring_update = 1'b0;
  logic scan_en = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = '0;

  wire llr_ready;
  wire desc_ready;
  wire [7:0] dec_rd_valid;
  wire [2047:0] dec_rd_data;
  wire dec_done_valid;
  wire dec_done_half;
  wire dec_done_error;
  wire ring_out;
  wire [SCAN_PORTS-1:0] scan_out;

  icefield_rdm dut (.*);

  always #0.508625 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  // one block of a generated case
  logic [67:0] descriptors [4];
  logic [95:0] beats [MAX_BEATS];
  logic [23:0] beat_counts [4];

  int checked = 0;
  int unknown = 0;
  bit checking = 0;
  bit done_seen = 0;

  task automatic check(input string phase);
    logic [SCAN_PORTS+16:0] outputs;
    outputs = {llr_ready, desc_ready, dec_rd_valid, dec_done_valid, dec_done_half, dec_done_error, ring_out, scan_out};
    checked++;
    if ($isunknown(outputs)) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%s, %t: llr_ready %b desc_ready %b dec_rd_valid %b dec_done %b%b%b ring_out %b scan_out %b",
                 phase, $time, llr_ready, desc_ready, dec_rd_valid, dec_done_valid, dec_done_half,
                 dec_done_error, ring_out, scan_out);
      end
    end
  endtask

  string phase = "reset";
  always @(negedge clk) begin
    if (checking) begin
      check(phase);
    end
    if (dec_done_valid === 1'b1) begin
      done_seen = 1;
    end
  end

  initial begin
    string case_dir;
    int beat;
    int count;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/short";
    end
    $readmemh({case_dir, "/desc.hex"}, descriptors, 0, 0);
    $readmemh({case_dir, "/beats.hex"}, beat_counts, 0, 0);
    count = int'(beat_counts[0]);
    if ($isunknown(descriptors[0]) || $isunknown(beat_counts[0]) || count == 0 || count > MAX_BEATS) begin
      $display("FAIL xcheck: cannot read the first block of %s", case_dir);
      $finish;
    end
    $readmemh({case_dir, "/llr.hex"}, beats, 0, count - 1);

    // both resets, then release
    repeat (RESET_CYCLES) @(posedge clk);
    @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    checking = 1;

    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // one block, with the decoder reading slice 0 every cycle
    phase = "traffic";
    #0.1;
    {desc_bg, desc_zc, desc_qm, desc_rv, desc_e, desc_ncb, desc_filler, desc_new, desc_half} = descriptors[0][66:0];
    desc_valid = 1'b1;
    dec_req_valid = 8'h01;
    dec_req_half = 8'h01;
    fork
      begin
        do @(posedge clk); while (desc_ready !== 1'b1);
        #0.1 desc_valid = 1'b0;
      end
      begin
        beat = 0;
        llr_valid = 1'b1;
        llr_data = beats[0];
        while (beat < count) begin
          @(posedge clk);
          if (llr_ready === 1'b1) begin
            beat++;
          end
          #0.1;
          if (beat < count) begin
            llr_data = beats[beat];
          end else begin
            llr_valid = 1'b0;
          end
        end
      end
      begin
        repeat (TRAFFIC_CYCLES) begin
          @(posedge clk);
          #0.1 dec_req_col[3:0] = dec_req_col[3:0] == 4'd8 ? 4'd0 : dec_req_col[3:0] + 4'd1;
          dec_req_word[3:0] = dec_req_word[3:0] == 4'd11 ? 4'd0 : dec_req_word[3:0] + 4'd1;
        end
      end
    join
    dec_req_valid = '0;
    phase = "drain";
    repeat (20) @(posedge clk);

    $display("cycles checked %0d, with an unknown control output %0d, beats sent %0d of %0d, block done %0d",
             checked, unknown, beat, count, done_seen);
    if (unknown > 0) begin
      $display("FAIL xcheck: %0d cycles with an unknown control output", unknown);
    end else if (beat < count) begin
      $display("FAIL xcheck: only %0d of %0d beats were taken", beat, count);
    end else begin
      $display("PASS xcheck");
    end
    $finish;
  end
endmodule
