--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -61,7 +61,7 @@
     case.add(BG1, 384, 8, 2, 4096, new=0, half=0)
     case.add(BG2, 16, 6, 3, 4800, ncb=800, filler=20, half=1, bias=1)
     case.add(BG1, 52, 4, 1, 6000, filler=30, half=0)
-    case.add(BG1, 12, 8, 2, 4800, half=1, bias=-1)
+    case.add(BG1, 12, 8, 2, 2400, half=1, bias=-1)
     case.add(BG1, 176, 6, 3, 9000, filler=100, half=0)
     case.add(BG2, 104, 4, 2, 6400, new=0, half=1)
     case.add(BG1, 224, 2, 3, 5000, ncb=10000, half=0)
@@ -180,6 +180,33 @@
     return case.blocks
 
 
+def clip():
+    case = CaseBuilder("clip")
+    # E / Qm is four times M, so the four streams meet in every word: each word takes its four
+    # packets back to back, four times over, and each packet adds to the one before it
+    meet = dict(bg=BG2, zc=2, qm=4, e=576, ncb=40, filler=4)
+
+    # -32 four times is exactly -128, then every packet clips at the bottom
+    case.add(**meet, rv=0, half=0, levels=(-32,))
+    case.add(BG1, 12, 8, 2, 2400, half=1, bias=-1)
+
+    # up from the bottom, then every packet clips at the top
+    case.add(**meet, rv=1, new=0, half=0, levels=(31,))
+    case.add(BG1, 12, 8, 0, 2400, new=0, half=1, bias=1)
+
+    # down from the top, with -1 onto -127 as the fourth packet of a round
+    case.add(**meet, rv=2, new=0, half=0, levels=(-32, -32, -31, -1))
+    case.add(BG2, 16, 6, 3, 2400, ncb=800, filler=20, new=0, half=1, bias=-1)
+
+    # 31 and -32 in turn, so the second packet of each pair sums to exactly -128
+    case.add(**meet, rv=3, new=0, half=0, levels=(31, -32))
+
+    # new data over clipped words, then down to the bottom again
+    case.add(BG2, 2, 1, 0, 16, ncb=40, filler=4, half=0)
+    case.add(**meet, rv=0, new=0, half=0, levels=(-32,))
+    return case.blocks
+
+
 def rejects():
     # one block of every rejection kind; the bench repeats the case until REJECTS reaches 1024
     case = CaseBuilder("rejects")
@@ -231,6 +258,7 @@
     "smallzc": smallzc,
     "newdata": newdata,
     "illegal": illegal,
+    "clip": clip,
     "rejects": rejects,
     "short": short,
     "order": order,
--- a/tb/icefield_rdm_tb.sv
+++ b/tb/icefield_rdm_tb.sv
@@ -27,6 +27,9 @@
   localparam int ERROR_LIMIT = 20;
   localparam int REJECTS_WANTED = 1024;
 
+  // revision B: REVISION field of the ring, and the code in every case's count.hex
+  localparam logic [2:0] REVISION = 3'd1;
+
   logic clk = 0;
   logic ring_clk = 0;
   logic rst_n = 0;
@@ -173,6 +176,7 @@
   );
 
   int reader_errors [8];
+  int reader_words [8];
   int reader_range [8];
   bit reader_swept [8];
 
@@ -191,6 +195,7 @@
       .policy (policy),
       .check_enable (check_enable),
       .rd_valid (dec_rd_valid[s]),
+      .rd_data (dec_rd_data[256 * s +: 256]),
       .req_valid (dec_req_valid[s]),
       .req_half (dec_req_half[s]),
       .req_col (dec_req_col[4 * s +: 4]),
@@ -198,6 +203,7 @@
     );
 
     assign reader_errors[s] = u_reader.errors;
+    assign reader_words[s] = u_reader.words_read;
     assign reader_range[s] = u_reader.out_of_range;
     assign reader_swept[s] = u_reader.sweep_done;
   end
@@ -330,7 +336,8 @@
 
   // run tasks
   string test_name = "";
-  string case_dir = "tests/cases";
+  // the cases of revision B are generated in the patched copy, not committed
+  string case_dir = "build/revb/tests/cases";
 
   task automatic cycles(input int count);
     repeat (count) @(negedge clk);
@@ -346,6 +353,9 @@
       $display("BENCH FAIL");
       $finish;
     end
+    if (u_source.count_mem[3] != 32'(REVISION)) begin
+      fail($sformatf("case %s was generated for revision code %0d, the bench expects %0d", name, u_source.count_mem[3], REVISION));
+    end
     $display("case %s: %0d blocks, %0d beats, %0d LLRs, %0d history entries", name, u_source.blocks, u_source.beats,
              u_source.total_llrs, u_scoreboard.history_entries);
   endtask
@@ -410,6 +420,15 @@
     endcase
   endtask
 
+  function automatic int words_read();
+    int sum;
+    sum = 0;
+    for (int s = 0; s < 8; s++) begin
+      sum += reader_words[s];
+    end
+    return sum;
+  endfunction
+
   function automatic int range_requests();
     int sum;
     sum = 0;
@@ -457,8 +476,8 @@
     if (status[66:64] != control) begin
       fail($sformatf("%s: control bits read %b, expected %b", when, status[66:64], control));
     end
-    if (status[71:69] != 0) begin
-      fail($sformatf("%s: reserved status bits read %b", when, status[71:69]));
+    if (status[71:69] != REVISION) begin
+      fail($sformatf("%s: REVISION reads %0d, expected %0d", when, status[71:69], REVISION));
     end
     if (!status[67] && status[63:0] != 0) begin
       fail($sformatf("%s: counter bits %h without SNAP_ACK", when, status[63:0]));
@@ -1203,6 +1222,7 @@
       "smallzc": test_smallzc();
       "newdata": test_case("newdata", WALK_LATEST, 512);
       "illegal": test_case("illegal", WALK_LATEST, 512);
+      "clip": test_case("clip", WALK_LATEST, 1024);
       "rejects": test_rejects();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
@@ -1260,6 +1280,7 @@
     cycles(10);
     $display("cycle %0d: %0d reads compared with an image, %0d while combining, %0d out of range",
              cycle, u_scoreboard.strict_reads, u_scoreboard.combining_reads, u_scoreboard.range_reads);
+    $display("cycle %0d: %0d words read, every lane checked against -128", cycle, words_read());
     if (total_errors() != 0) begin
       $display("BENCH FAIL: %0d errors", total_errors());
     end else begin
--- a/tb/rdm_tb_reader.sv
+++ b/tb/rdm_tb_reader.sv
@@ -12,6 +12,7 @@
   input  logic [1:0] policy,
   input  logic check_enable,
   input  logic rd_valid,
+  input  logic [255:0] rd_data,
   output logic req_valid,
   output logic req_half,
   output logic [3:0] req_col,
@@ -39,6 +40,7 @@
   bit sweep_done = 0;
   int errors = 0;
   int out_of_range = 0;
+  int words_read = 0;
 
   // requests made in the last four cycles, newest first
   logic made [4];
@@ -120,6 +122,7 @@
 
   // every request is answered exactly four cycles later
   always @(posedge clk) begin
+    int lane;
     if (made[3] && made_policy[3] == MUST_ANSWER && !rd_valid) begin
       $display("ERROR cycle %0d slice %0d: request of cycle %0d not answered", cycle, SLICE, cycle - 4);
       errors++;
@@ -133,6 +136,19 @@
       errors++;
     end
 
+    // revision B never stores or returns -128, in any lane of any word
+    if (check_enable && rd_valid) begin
+      words_read++;
+      lane = 0;
+      while (lane < 32 && rd_data[8 * lane +: 8] != 8'h80) begin
+        lane++;
+      end
+      if (lane < 32) begin
+        $display("ERROR cycle %0d slice %0d: lane %0d reads -128 in %h", cycle, SLICE, lane, rd_data);
+        errors++;
+      end
+    end
+
     for (int i = 3; i > 0; i--) begin
       made[i] = made[i - 1];
       made_policy[i] = made_policy[i - 1];
--- a/designs/icefield_rdm.json
+++ b/designs/icefield_rdm.json
@@ -70,7 +70,7 @@
       "+test=aligned",
       "+test=qm6",
       "+test=smallzc",
-      "+test=newdata",
+      "+test=newdata,clip",
       "+test=illegal,rejects",
       "+test=core_reset",
       "+test=ring_reset",
--- a/designs/rdm_slice.json
+++ b/designs/rdm_slice.json
@@ -60,7 +60,7 @@
       "+test=aligned",
       "+test=qm6",
       "+test=smallzc",
-      "+test=newdata",
+      "+test=newdata,clip",
       "+test=illegal",
       "+test=core_reset",
       "+test=ring_reset",
