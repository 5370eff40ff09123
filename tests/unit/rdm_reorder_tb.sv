`timescale 1ns / 1ps

module rdm_reorder_tb;

  import rdm_pkg::SLOTS;

  localparam int MAX_PARTS = 40000;
  localparam int MAX_PACKETS = 40000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [15:0] bc_valid;
  logic [95:0] bc_llr;
  logic [63:0] bc_col;
  logic [63:0] bc_word;
  logic [79:0] bc_lane;
  logic [47:0] bc_stream;
  logic bc_beat = 1'b0;
  logic bc_first;
  logic bc_last;
  logic bc_new;
  logic bc_half;
  logic pkt_valid;
  logic pkt_ready = 1'b0;
  logic [1:0] pkt_kind;
  logic pkt_half;
  logic pkt_new;
  logic [3:0] pkt_col;
  logic [3:0] pkt_word;
  logic [191:0] pkt_llr;
  logic [31:0] pkt_mask;
  logic credit;

  rdm_reorder dut (
    .clk (clk),
    .rst_n (rst_n),
    .scan_en (1'b0),
    .bc_valid (bc_valid),
    .bc_llr (bc_llr),
    .bc_col (bc_col),
    .bc_word (bc_word),
    .bc_lane (bc_lane),
    .bc_stream (bc_stream),
    .bc_beat (bc_beat),
    .bc_first (bc_first),
    .bc_last (bc_last),
    .bc_new (bc_new),
    .bc_half (bc_half),
    .pkt_valid (pkt_valid),
    .pkt_ready (pkt_ready),
    .pkt_kind (pkt_kind),
    .pkt_half (pkt_half),
    .pkt_new (pkt_new),
    .pkt_col (pkt_col),
    .pkt_word (pkt_word),
    .pkt_llr (pkt_llr),
    .pkt_mask (pkt_mask),
    .credit (credit)
  );

  always #0.5 clk = ~clk;

  logic [375:0] parts [MAX_PARTS];
  logic [239:0] expected [MAX_PACKETS];
  logic [31:0] counts [2];
  int part_count;
  int packet_count;
  int sent;
  int received;
  int free_slots;
  int open_blocks;
  int fewest_free = SLOTS;
  int errors;
  int idle_percent;
  int stall_percent;
  int seed;
  string cases;

  initial begin
    if (!$value$plusargs("cases=%s", cases)) begin
      $fatal(1, "no +cases=<directory>");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    counts[0] = 'x;
    $readmemh({cases, "/count.hex"}, counts);
    $readmemh({cases, "/parts.hex"}, parts);
    $readmemh({cases, "/expect.hex"}, expected);
    if ($isunknown(counts[0]) || $isunknown(counts[1])) begin
      $fatal(1, "cannot read %s/count.hex", cases);
    end
    part_count = int'(counts[0]);
    packet_count = int'(counts[1]);
    if (part_count == 0 || packet_count == 0 || part_count > MAX_PARTS || packet_count > MAX_PACKETS) begin
      $fatal(1, "bad counts %0d %0d", part_count, packet_count);
    end
    if ($isunknown(parts[part_count - 1]) || $isunknown(expected[packet_count - 1])) begin
      $fatal(1, "case files shorter than count.hex");
    end
    if (!$value$plusargs("idle=%d", idle_percent)) begin
      idle_percent = 20;
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
  end

  // broadcast parts under slot credits and at most two open blocks, as the
  // top does; a block counts as done once its last token has been taken
  always @(posedge clk) begin
    logic [375:0] part;
    int opened;
    logic send;
    logic done;
    if (!rst_n) begin
      bc_beat <= 1'b0;
      sent <= 0;
      free_slots <= SLOTS;
      open_blocks <= 0;
    end else begin
      part = parts[sent];
      opened = int'(part[375:372]);
      done = pkt_valid && pkt_ready && pkt_kind == 2'd2;
      send = (sent < part_count) && ($urandom_range(99) >= idle_percent) && (free_slots >= opened)
             && !(part[371] && open_blocks >= 2);
      free_slots <= free_slots + int'(credit) - (send ? opened : 0);
      open_blocks <= open_blocks + int'(send && part[371]) - int'(done);
      if (send) begin
        bc_beat <= 1'b1;
        {bc_first, bc_last, bc_new, bc_half} <= part[371:368];
        bc_valid <= part[367:352];
        bc_llr <= part[351:256];
        bc_col <= part[255:192];
        bc_word <= part[191:128];
        bc_lane <= part[127:48];
        bc_stream <= part[47:0];
        sent <= sent + 1;
      end else begin
        bc_beat <= 1'b0;
        bc_valid <= 16'($urandom);
        bc_llr <= {3{$urandom}};
        bc_col <= {$urandom, $urandom};
        bc_word <= {$urandom, $urandom};
        bc_lane <= {3{$urandom}};
        bc_stream <= {2{$urandom}};
        {bc_first, bc_last, bc_new, bc_half} <= 4'($urandom);
      end
    end
  end

  // packets against the reference, lanes outside the mask ignored
  // every 256 cycles the engine also stops until all slots are in use or 192
  // cycles have passed, as under a decoder that holds its bank, so that every
  // slot index gets allocated
  logic [7:0] ready_phase;
  logic engine_hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      pkt_ready <= 1'b0;
      received <= 0;
      ready_phase <= '0;
      engine_hold <= 1'b0;
    end else begin
      ready_phase <= ready_phase + 8'd1;
      if (ready_phase == 8'd0) begin
        engine_hold <= 1'b1;
      end else if (free_slots == 0 || ready_phase == 8'd192) begin
        engine_hold <= 1'b0;
      end
      if (pkt_valid && pkt_ready) begin
        if (received >= packet_count) begin
          $display("ERROR extra packet kind %0d col %0d word %0d", pkt_kind, pkt_col, pkt_word);
          errors++;
        end else begin
          logic [239:0] want;
          logic [191:0] lane_mask;
          want = expected[received];
          for (int l = 0; l < 32; l++) begin
            lane_mask[6*l +: 6] = {6{want[192 + l]}};
          end
          if (pkt_kind != want[235:234] || pkt_half != want[233] || pkt_new != want[232]
              || pkt_col != want[231:228] || pkt_word != want[227:224] || pkt_mask != want[223:192]
              || (pkt_llr & lane_mask) != want[191:0]) begin
            if (errors < 10) begin
              $display("ERROR packet %0d: got kind %0d half %0d new %0d col %0d word %0d mask %h llr %h",
                       received, pkt_kind, pkt_half, pkt_new, pkt_col, pkt_word, pkt_mask, pkt_llr & lane_mask);
              $display("      expected kind %0d half %0d new %0d col %0d word %0d mask %h llr %h",
                       want[235:234], want[233], want[232], want[231:228], want[227:224], want[223:192], want[191:0]);
            end
            errors++;
          end
        end
        received <= received + 1;
      end
      pkt_ready <= !engine_hold && ($urandom_range(99) >= stall_percent);
    end
  end

  // a packet held by the engine must not change
  logic held;
  logic [235:0] held_packet;

  always @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      if (held && {pkt_valid, pkt_kind, pkt_half, pkt_new, pkt_col, pkt_word, pkt_mask, pkt_llr} != {1'b1, held_packet}) begin
        $display("ERROR packet changed while stalled");
        errors++;
      end
      held <= pkt_valid && !pkt_ready;
      held_packet <= {pkt_kind, pkt_half, pkt_new, pkt_col, pkt_word, pkt_mask, pkt_llr};
    end
  end

  // the shared row must never carry two LLRs at one position
  always @(posedge clk) begin
    if (rst_n && dut.c_valid) begin
      for (int i = 0; i < 16; i++) begin
        for (int j = i + 1; j < 16; j++) begin
          if (dut.c_own[i] && dut.c_own[j] && dut.c_position[i] == dut.c_position[j]) begin
            $display("ERROR row collision lanes %0d and %0d", i, j);
            errors++;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && free_slots < fewest_free) begin
      fewest_free <= free_slots;
    end
    if (rst_n && (free_slots < 0 || free_slots > SLOTS)) begin
      $display("ERROR slot credits out of range: %0d", free_slots);
      errors++;
    end
  end

  initial begin
    int cycles;
    errors = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    cycles = 0;
    while (!(sent == part_count && received == packet_count) && cycles < 100 * part_count + 10000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (50) @(posedge clk);
    if (sent != part_count || received != packet_count) begin
      $display("ERROR timeout: sent %0d of %0d parts, received %0d of %0d packets", sent, part_count, received, packet_count);
      errors++;
    end
    if (free_slots != SLOTS) begin
      $display("ERROR %0d slot credits outstanding at the end", SLOTS - free_slots);
      errors++;
    end
    if (errors != 0) begin
      $fatal(1, "FAIL %0d errors, %0d parts, %0d packets", errors, part_count, packet_count);
    end
    $display("PASS %0d parts, %0d packets, %0d cycles, at most %0d slots in use", part_count, packet_count, cycles, SLOTS - fewest_free);
    $finish;
  end

endmodule
