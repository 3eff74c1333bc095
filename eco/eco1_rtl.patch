diff -ruN a/rtl/machias.v b/rtl/machias.v
--- a/rtl/machias.v
+++ b/rtl/machias.v
@@ -146,6 +146,7 @@
     wire [15:0]  mark_slot;
     wire [31:0]  mark_span;
     wire [7:0]   refused;
+    wire [7:0]   withdraw;
 
     wire         cand_valid;
     wire         cand_tree;
@@ -323,9 +324,12 @@
         .mark_leaf    (mark_leaf),
         .mark_slot    (mark_slot),
         .mark_span    (mark_span),
-        .refused      (refused)
+        .refused      (refused),
+        .withdraw     (withdraw)
     );
 
+
+
     top_consumed_bits u_consumed_bits (
         .clk          (clk),
         .rst_n        (core_rst_n),
@@ -381,6 +385,7 @@
         .count_split         (count_split),
         .granted             (mark_valid),
         .refused             (refused),
+        .withdrawn           (withdraw),
         .error_opcode        (error_opcode),
         .error_configure     (error_configure),
         .error_uncorrectable (error_uncorrectable),
@@ -405,6 +410,36 @@
     // the top's own chains are stitched after placement
     assign scan_out[2:0] = 3'd0;
 
+    // results as they leave the engines, a withdrawn grant's as a miss
+    wire [7:0]   engine_rsp_hit;
+    wire [87:0]  engine_rsp_id;
+    wire [79:0]  engine_rsp_action;
+
+    assign pipe0_rsp_hit = engine_rsp_hit[0] && !withdraw[0];
+    assign pipe0_rsp_id = withdraw[0] ? 11'd0 : engine_rsp_id[10:0];
+    assign pipe0_rsp_action = withdraw[0] ? 10'd0 : engine_rsp_action[9:0];
+    assign pipe1_rsp_hit = engine_rsp_hit[1] && !withdraw[1];
+    assign pipe1_rsp_id = withdraw[1] ? 11'd0 : engine_rsp_id[21:11];
+    assign pipe1_rsp_action = withdraw[1] ? 10'd0 : engine_rsp_action[19:10];
+    assign pipe2_rsp_hit = engine_rsp_hit[2] && !withdraw[2];
+    assign pipe2_rsp_id = withdraw[2] ? 11'd0 : engine_rsp_id[32:22];
+    assign pipe2_rsp_action = withdraw[2] ? 10'd0 : engine_rsp_action[29:20];
+    assign pipe3_rsp_hit = engine_rsp_hit[3] && !withdraw[3];
+    assign pipe3_rsp_id = withdraw[3] ? 11'd0 : engine_rsp_id[43:33];
+    assign pipe3_rsp_action = withdraw[3] ? 10'd0 : engine_rsp_action[39:30];
+    assign pipe4_rsp_hit = engine_rsp_hit[4] && !withdraw[4];
+    assign pipe4_rsp_id = withdraw[4] ? 11'd0 : engine_rsp_id[54:44];
+    assign pipe4_rsp_action = withdraw[4] ? 10'd0 : engine_rsp_action[49:40];
+    assign pipe5_rsp_hit = engine_rsp_hit[5] && !withdraw[5];
+    assign pipe5_rsp_id = withdraw[5] ? 11'd0 : engine_rsp_id[65:55];
+    assign pipe5_rsp_action = withdraw[5] ? 10'd0 : engine_rsp_action[59:50];
+    assign pipe6_rsp_hit = engine_rsp_hit[6] && !withdraw[6];
+    assign pipe6_rsp_id = withdraw[6] ? 11'd0 : engine_rsp_id[76:66];
+    assign pipe6_rsp_action = withdraw[6] ? 10'd0 : engine_rsp_action[69:60];
+    assign pipe7_rsp_hit = engine_rsp_hit[7] && !withdraw[7];
+    assign pipe7_rsp_id = withdraw[7] ? 11'd0 : engine_rsp_id[87:77];
+    assign pipe7_rsp_action = withdraw[7] ? 10'd0 : engine_rsp_action[79:70];
+
     lookup_engine u_engine0 (
         .clk             (clk),
         .ring_clk        (ring_clk),
@@ -422,9 +457,9 @@
         .pipe_req_key    (pipe0_req_key),
         .pipe_req_tag    (pipe0_req_tag),
         .pipe_rsp_valid  (pipe0_rsp_valid),
-        .pipe_rsp_hit    (pipe0_rsp_hit),
-        .pipe_rsp_id     (pipe0_rsp_id),
-        .pipe_rsp_action (pipe0_rsp_action),
+        .pipe_rsp_hit    (engine_rsp_hit[0]),
+        .pipe_rsp_id     (engine_rsp_id[10:0]),
+        .pipe_rsp_action (engine_rsp_action[9:0]),
         .pipe_rsp_tag    (pipe0_rsp_tag),
         .ring_in_valid   (ring_valid[0]),
         .ring_in_data    (ring_data[15:0]),
@@ -474,9 +509,9 @@
         .pipe_req_key    (pipe1_req_key),
         .pipe_req_tag    (pipe1_req_tag),
         .pipe_rsp_valid  (pipe1_rsp_valid),
-        .pipe_rsp_hit    (pipe1_rsp_hit),
-        .pipe_rsp_id     (pipe1_rsp_id),
-        .pipe_rsp_action (pipe1_rsp_action),
+        .pipe_rsp_hit    (engine_rsp_hit[1]),
+        .pipe_rsp_id     (engine_rsp_id[21:11]),
+        .pipe_rsp_action (engine_rsp_action[19:10]),
         .pipe_rsp_tag    (pipe1_rsp_tag),
         .ring_in_valid   (ring_valid[1]),
         .ring_in_data    (ring_data[31:16]),
@@ -526,9 +561,9 @@
         .pipe_req_key    (pipe2_req_key),
         .pipe_req_tag    (pipe2_req_tag),
         .pipe_rsp_valid  (pipe2_rsp_valid),
-        .pipe_rsp_hit    (pipe2_rsp_hit),
-        .pipe_rsp_id     (pipe2_rsp_id),
-        .pipe_rsp_action (pipe2_rsp_action),
+        .pipe_rsp_hit    (engine_rsp_hit[2]),
+        .pipe_rsp_id     (engine_rsp_id[32:22]),
+        .pipe_rsp_action (engine_rsp_action[29:20]),
         .pipe_rsp_tag    (pipe2_rsp_tag),
         .ring_in_valid   (ring_valid[2]),
         .ring_in_data    (ring_data[47:32]),
@@ -578,9 +613,9 @@
         .pipe_req_key    (pipe3_req_key),
         .pipe_req_tag    (pipe3_req_tag),
         .pipe_rsp_valid  (pipe3_rsp_valid),
-        .pipe_rsp_hit    (pipe3_rsp_hit),
-        .pipe_rsp_id     (pipe3_rsp_id),
-        .pipe_rsp_action (pipe3_rsp_action),
+        .pipe_rsp_hit    (engine_rsp_hit[3]),
+        .pipe_rsp_id     (engine_rsp_id[43:33]),
+        .pipe_rsp_action (engine_rsp_action[39:30]),
         .pipe_rsp_tag    (pipe3_rsp_tag),
         .ring_in_valid   (ring_valid[3]),
         .ring_in_data    (ring_data[63:48]),
@@ -630,9 +665,9 @@
         .pipe_req_key    (pipe4_req_key),
         .pipe_req_tag    (pipe4_req_tag),
         .pipe_rsp_valid  (pipe4_rsp_valid),
-        .pipe_rsp_hit    (pipe4_rsp_hit),
-        .pipe_rsp_id     (pipe4_rsp_id),
-        .pipe_rsp_action (pipe4_rsp_action),
+        .pipe_rsp_hit    (engine_rsp_hit[4]),
+        .pipe_rsp_id     (engine_rsp_id[54:44]),
+        .pipe_rsp_action (engine_rsp_action[49:40]),
         .pipe_rsp_tag    (pipe4_rsp_tag),
         .ring_in_valid   (ring_valid[7]),
         .ring_in_data    (ring_data[127:112]),
@@ -682,9 +717,9 @@
         .pipe_req_key    (pipe5_req_key),
         .pipe_req_tag    (pipe5_req_tag),
         .pipe_rsp_valid  (pipe5_rsp_valid),
-        .pipe_rsp_hit    (pipe5_rsp_hit),
-        .pipe_rsp_id     (pipe5_rsp_id),
-        .pipe_rsp_action (pipe5_rsp_action),
+        .pipe_rsp_hit    (engine_rsp_hit[5]),
+        .pipe_rsp_id     (engine_rsp_id[65:55]),
+        .pipe_rsp_action (engine_rsp_action[59:50]),
         .pipe_rsp_tag    (pipe5_rsp_tag),
         .ring_in_valid   (ring_valid[6]),
         .ring_in_data    (ring_data[111:96]),
@@ -734,9 +769,9 @@
         .pipe_req_key    (pipe6_req_key),
         .pipe_req_tag    (pipe6_req_tag),
         .pipe_rsp_valid  (pipe6_rsp_valid),
-        .pipe_rsp_hit    (pipe6_rsp_hit),
-        .pipe_rsp_id     (pipe6_rsp_id),
-        .pipe_rsp_action (pipe6_rsp_action),
+        .pipe_rsp_hit    (engine_rsp_hit[6]),
+        .pipe_rsp_id     (engine_rsp_id[76:66]),
+        .pipe_rsp_action (engine_rsp_action[69:60]),
         .pipe_rsp_tag    (pipe6_rsp_tag),
         .ring_in_valid   (ring_valid[5]),
         .ring_in_data    (ring_data[95:80]),
@@ -786,9 +821,9 @@
         .pipe_req_key    (pipe7_req_key),
         .pipe_req_tag    (pipe7_req_tag),
         .pipe_rsp_valid  (pipe7_rsp_valid),
-        .pipe_rsp_hit    (pipe7_rsp_hit),
-        .pipe_rsp_id     (pipe7_rsp_id),
-        .pipe_rsp_action (pipe7_rsp_action),
+        .pipe_rsp_hit    (engine_rsp_hit[7]),
+        .pipe_rsp_id     (engine_rsp_id[87:77]),
+        .pipe_rsp_action (engine_rsp_action[79:70]),
         .pipe_rsp_tag    (pipe7_rsp_tag),
         .ring_in_valid   (ring_valid[4]),
         .ring_in_data    (ring_data[79:64]),
diff -ruN a/rtl/top_consume_arbiter.v b/rtl/top_consume_arbiter.v
--- a/rtl/top_consume_arbiter.v
+++ b/rtl/top_consume_arbiter.v
@@ -29,7 +29,8 @@
     output reg  [15:0] mark_slot,
     output wire [31:0] mark_span,
 
-    output reg  [7:0]  refused
+    output reg  [7:0]  refused,
+    output reg  [7:0]  withdraw
 );
 
     // leaf pipeline from the engine pins (cycle 3) to the decision (cycle 7)
@@ -301,4 +302,28 @@
         end
     end
 
+    // one slot granted to two pipes
+    reg  [7:0]  doubled;
+
+    // Engines whose copies of the table differ can offer unequal lists, and the
+    // counts above can then grant a slot to two pipes. The grants are compared
+    // by address once registered, and the higher pipe's result leaves as a miss
+    // a cycle later, which keeps the check off the decision's path.
+    always @* begin
+        for (pipe = 0; pipe < 8; pipe = pipe + 1) begin
+            doubled[pipe] = 1'b0;
+            for (other = 0; other < pipe; other = other + 1) begin
+                if (mark_valid[pipe] && mark_valid[other] && (mark_tree[pipe] == mark_tree[other])
+                    && (mark_leaf[8 * pipe +: 8] == mark_leaf[8 * other +: 8])
+                    && (mark_slot[2 * pipe +: 2] == mark_slot[2 * other +: 2])) begin
+                    doubled[pipe] = 1'b1;
+                end
+            end
+        end
+    end
+
+    always @(posedge clk) begin
+        withdraw <= doubled;
+    end
+
 endmodule
diff -ruN a/rtl/top_regs.v b/rtl/top_regs.v
--- a/rtl/top_regs.v
+++ b/rtl/top_regs.v
@@ -14,6 +14,7 @@
     input  wire        count_split,
     input  wire [7:0]  granted,
     input  wire [7:0]  refused,
+    input  wire [7:0]  withdrawn,
     input  wire        error_opcode,
     input  wire        error_configure,
     input  wire        error_uncorrectable,
@@ -42,7 +43,7 @@
 
     reg  [15:0] scratch;
     reg         enabled;
-    reg  [2:0]  errors;
+    reg  [3:0]  errors;
     reg  [15:0] inserts;
     reg  [15:0] deletes;
     reg  [15:0] refused_inserts;
@@ -76,13 +77,31 @@
     endfunction
 
     // consume counts arrive up to eight a cycle
+    // The withdraw bits are registered beside the engines, a cycle after the grants, and
+    // cross the die to this block in the next cycle. The grants wait two cycles for them.
+    reg  [7:0]  granted_q;
+    reg  [7:0]  granted_qq;
+    reg  [7:0]  refused_q;
+    reg  [7:0]  refused_qq;
+    reg  [7:0]  withdrawn_q;
+
     always @(posedge clk) begin
         if (!rst_n) begin
+            granted_q <= 8'd0;
+            granted_qq <= 8'd0;
+            refused_q <= 8'd0;
+            refused_qq <= 8'd0;
+            withdrawn_q <= 8'd0;
             granted_sum <= 4'd0;
             refused_sum <= 4'd0;
         end else begin
-            granted_sum <= ones(granted);
-            refused_sum <= ones(refused);
+            granted_q <= granted;
+            granted_qq <= granted_q;
+            refused_q <= refused;
+            refused_qq <= refused_q;
+            withdrawn_q <= withdrawn;
+            granted_sum <= ones(granted_qq & ~withdrawn_q);
+            refused_sum <= ones(refused_qq | withdrawn_q);
         end
     end
 
@@ -110,7 +129,7 @@
             scratch <= 16'd0;
             enabled <= 1'b1;
             inject <= 16'd0;
-            errors <= 3'd0;
+            errors <= 4'd0;
         end else begin
             if (write && (reg_addr == A_SCRATCH)) begin
                 scratch <= reg_wdata;
@@ -123,8 +142,8 @@
             end else if (inject_taken) begin
                 inject <= 16'd0;
             end
-            errors <= (errors & ~((write && (reg_addr == A_ERROR_FLAGS)) ? reg_wdata[2:0] : 3'd0))
-                    | {error_uncorrectable, error_configure, error_opcode};
+            errors <= (errors & ~((write && (reg_addr == A_ERROR_FLAGS)) ? reg_wdata[3:0] : 4'd0))
+                    | {withdrawn_q != 8'd0, error_uncorrectable, error_configure, error_opcode};
         end
     end
 
@@ -142,7 +161,7 @@
             A_GRANTED_CONSUMES: reg_rdata = granted_consumes;
             A_ENTRIES_FS: reg_rdata = {5'd0, entries_fs};
             A_ENTRIES_WC: reg_rdata = {5'd0, entries_wc};
-            A_ERROR_FLAGS: reg_rdata = {13'd0, reg_write ? (errors & ~reg_wdata[2:0]) : errors};
+            A_ERROR_FLAGS: reg_rdata = {12'd0, reg_write ? (errors & ~reg_wdata[3:0]) : errors};
             A_SPLITS: reg_rdata = splits;
             default: reg_rdata = 16'd0;
         endcase
