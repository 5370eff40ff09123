`timescale 1ns / 1ps

module rdm_lane_tags_tb;

  localparam int MAX_BLOCKS = 1024;
  localparam int MAX_TAGS = 65536;
  localparam int TIMEOUT = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic desc_valid;
  logic desc_ready;
  logic desc_bg;
  logic [8:0] desc_zc;
  logic [3:0] desc_qm;
  logic [1:0] desc_rv;
  logic [19:0] desc_e;
  logic [14:0] desc_ncb;
  logic [13:0] desc_filler;
  logic desc_new;
  logic desc_half;

  logic tag_valid;
  logic tag_ready;
  logic tag_first;
  logic tag_last;
  logic tag_reject;
  logic tag_beat;
  logic tag_half;
  logic tag_new;
  logic [15:0] tag_lane_valid;
  logic [111:0] tag_col;
  logic [63:0] tag_word;
  logic [79:0] tag_lane;
  logic [47:0] tag_stream;

  rdm_lane_tags dut (.*);

  always #0.5 clk = ~clk;

  logic [67:0] desc_mem [MAX_BLOCKS];
  logic [327:0] tag_mem [MAX_TAGS];
  logic [31:0] count_mem [2];

  string dir;
  string files [3] = '{"count.hex", "desc.hex", "tags.hex"};
  int file;
  int blocks;
  int tags;
  int stall;
  int reset_at;
  int seed;
  int errors = 0;
  int desc_index = 0;
  int tag_index = 0;
  int cycles = 0;
  int gaps = 0;
  bit streaming = 0;
  bit restarted;
  int finish_cycle = 0;

  // descriptor driver
  task automatic drive_desc(input int index);
    {desc_bg, desc_zc, desc_qm, desc_rv, desc_e, desc_ncb, desc_filler, desc_new, desc_half} <= desc_mem[index][66:0];
  endtask

  function automatic void check_tag();
    logic [327:0] want;
    logic [5:0] want_flags;
    want = tag_mem[tag_index];
    want_flags = want[325:320];
    if ({tag_first, tag_last, tag_reject, tag_beat, tag_half, tag_new} != want_flags
        || tag_lane_valid != want[319:304]) begin
      errors++;
      if (errors <= 10) begin
        $display("tag %0d: flags %b valid %h, expected %b %h", tag_index,
                 {tag_first, tag_last, tag_reject, tag_beat, tag_half, tag_new}, tag_lane_valid,
                 want_flags, want[319:304]);
      end
      return;
    end
    for (int j = 0; j < 16; j++) begin
      if (want[304 + j]) begin
        if (tag_col[7 * j +: 7] != want[192 + 7 * j +: 7] || tag_word[4 * j +: 4] != want[128 + 4 * j +: 4]
            || tag_lane[5 * j +: 5] != want[48 + 5 * j +: 5] || tag_stream[3 * j +: 3] != want[3 * j +: 3]) begin
          errors++;
          if (errors <= 10) begin
            $display("tag %0d lane %0d: col %0d word %0d lane %0d stream %0d, expected %0d %0d %0d %0d",
                     tag_index, j, tag_col[7 * j +: 7], tag_word[4 * j +: 4], tag_lane[5 * j +: 5],
                     tag_stream[3 * j +: 3], want[192 + 7 * j +: 7], want[128 + 4 * j +: 4],
                     want[48 + 5 * j +: 5], want[3 * j +: 3]);
          end
        end
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("dir=%s", dir)) begin
      $fatal(1, "no +dir given");
    end
    if (!$value$plusargs("stall=%d", stall)) stall = 0;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = -1;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    foreach (files[i]) begin
      file = $fopen({dir, "/", files[i]}, "r");
      if (file == 0) begin
        $fatal(1, "FAIL: cannot open %s/%s", dir, files[i]);
      end
      $fclose(file);
    end
    $readmemh({dir, "/count.hex"}, count_mem);
    blocks = count_mem[0];
    tags = count_mem[1];
    if (blocks <= 0 || tags <= 0 || blocks > MAX_BLOCKS || tags > MAX_TAGS) begin
      $fatal(1, "FAIL: bad counts in %s/count.hex", dir);
    end
    $readmemh({dir, "/desc.hex"}, desc_mem, 0, blocks - 1);
    $readmemh({dir, "/tags.hex"}, tag_mem, 0, tags - 1);
    void'($urandom(seed));
  end

  // reset, stimulus and check, all on the clock edge
  always @(posedge clk) begin
    cycles++;
    restarted = 0;
    if (cycles < 4) begin
      rst_n <= 1'b0;
      desc_valid <= 1'b0;
      tag_ready <= 1'b0;
    end else begin
      rst_n <= 1'b1;

      if (rst_n && tag_valid && tag_ready) begin
        if (tag_index >= tags) begin
          errors++;
          $display("extra tag after %0d", tags);
        end else begin
          check_tag();
        end
        tag_index++;
        streaming = 1;
        if (reset_at >= 0 && tag_index == reset_at) begin
          // restart the whole sequence after a reset in the middle of a block
          reset_at = -1;
          rst_n <= 1'b0;
          desc_index = 0;
          tag_index = 0;
          streaming = 0;
          cycles = 0;
          restarted = 1;
        end
      end else if (rst_n && streaming && tag_index < tags && stall == 0) begin
        gaps++;
      end

      if (rst_n && desc_valid && desc_ready && !restarted) begin
        desc_index++;
      end
      if (cycles == 0 || desc_index >= blocks || (stall != 0 && $urandom_range(3) == 0)) begin
        desc_valid <= 1'b0;
      end else begin
        desc_valid <= 1'b1;
        drive_desc(desc_index);
      end
      tag_ready <= stall == 0 ? 1'b1 : $urandom_range(9) < 7;
      if (cycles == 0) tag_ready <= 1'b0;
    end

    if (tag_index >= tags && desc_index >= blocks && finish_cycle == 0) begin
      finish_cycle = cycles;
    end
    if (finish_cycle != 0 && cycles == finish_cycle + 100) begin
      if (tag_index != tags) errors++;
      $display("%s: %0d blocks, %0d tags, %0d errors, %0d idle cycles while streaming, %0d cycles",
               dir, blocks, tag_index, errors, gaps, cycles);
      if (errors != 0 || gaps != 0) begin
        $fatal(1, "FAIL");
      end
      $display("PASS");
      $finish;
    end
    if (cycles > TIMEOUT) begin
      $fatal(1, "FAIL: timeout with %0d of %0d tags", tag_index, tags);
    end
  end

endmodule
