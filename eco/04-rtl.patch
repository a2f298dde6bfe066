--- a/rtl/slice/mts_slice_control.v
+++ b/rtl/slice/mts_slice_control.v
@@ -9,7 +9,8 @@
     output wire [47:0] ring_out,
     input  wire [3:0]  group_valid,
     input  wire [3:0]  group_drop,
-    input  wire        group_conflict
+    input  wire        group_conflict,
+    output reg         drop_numbering
 );
 
     localparam [1:0] OP_WRITE = 2'd1;
@@ -116,6 +117,15 @@
         end
     end
 
+    // taken on every capture, while the counter above clears only on a new selection
+    always @(posedge events_clk) begin
+        if (rst) begin
+            drop_numbering <= 1'b0;
+        end else if (capture) begin
+            drop_numbering <= ctrl[0];
+        end
+    end
+
     // event count to the ring
     mts_cdc_bus #(
         .WIDTH (32)
--- a/rtl/slice/mts_slice.v
+++ b/rtl/slice/mts_slice.v
@@ -41,6 +41,7 @@
     wire [3:0]   group_valid;
     wire [3:0]   group_drop;
     wire         group_conflict;
+    wire         drop_numbering;
 
     wire [LANES-1:0]        lane_valid;
     wire [LANES-1:0]        lane_copy;
@@ -135,6 +136,7 @@
         .rst            (rst),
         .scan_en        (scan_en),
         .head_any       (|head_valid),
+        .drop_numbering (drop_numbering),
         .take           (take),
         .head_drop      (head_drop),
         .head_session   (head_session),
@@ -213,7 +215,8 @@
         .ring_out       (ring_out),
         .group_valid    (group_valid),
         .group_drop     (group_drop),
-        .group_conflict (group_conflict)
+        .group_conflict (group_conflict),
+        .drop_numbering (drop_numbering)
     );
 
 endmodule
--- a/rtl/slice/mts_slice_group.v
+++ b/rtl/slice/mts_slice_group.v
@@ -5,6 +5,7 @@
     input  wire                        rst,
     input  wire                        scan_en,
     input  wire                        head_any,
+    input  wire                        drop_numbering,
     input  wire [3:0]                  take,
     input  wire [3:0]                  head_drop,
     input  wire [39:0]                 head_session,
@@ -124,12 +125,14 @@
         // count terms
         for (i = 0; i < 4; i = i + 1) begin : g_terms
             wire [2:0] copies;
+            wire [2:0] keys;
             wire [2:0] drops;
 
             assign copies         = {2'd0, earlier_copy[i]} + {2'd0, earlier_copy[4+i]} + {2'd0, earlier_copy[8+i]} + {2'd0, earlier_copy[12+i]};
+            assign keys           = {2'd0, earlier[i]} + {2'd0, earlier[4+i]} + {2'd0, earlier[8+i]} + {2'd0, earlier[12+i]};
             assign drops          = {2'd0, counted_drop[i]} + {2'd0, counted_drop[4+i]} + {2'd0, counted_drop[8+i]} + {2'd0, counted_drop[12+i]};
             assign copy[i]        = !group_drop[i];
-            assign seq_term[3*i +: 3] = copies + {2'd0, copy[i]};
+            assign seq_term[3*i +: 3] = drop_numbering ? keys + 3'd1 : copies + {2'd0, copy[i]};
             assign gap_term[3*i +: 3] = drops + {2'd0, group_drop[i]};
             assign has_earlier[i] = copies != 3'd0;
             assign last[i]        = !(later[i] || later[4+i] || later[8+i] || later[12+i]);
--- a/tb/unit/mts_slice_unit_tb.sv
+++ b/tb/unit/mts_slice_unit_tb.sv
@@ -66,6 +66,7 @@
     int          group_size [5];
     int          forwards [5];
     int          last_group_edge [1024];
+    bit          model_numbering = 1'b0;
 
     // hub side: offered keys with idle cycles before each
     logic [44:0] offer_word [4][$];
@@ -183,6 +184,9 @@
             model_events[0]++;
             if (word[44]) begin
                 model_gap[session] = model_gap[session] + 32'd1;
+                if (model_numbering) begin
+                    model_seq[session] = model_seq[session] + 32'd1;
+                end
                 model_events[2]++;
             end else begin
                 model_seq[session] = model_seq[session] + 32'd1;
@@ -546,6 +550,39 @@
         repeat (8) @(posedge ring_clk);
         ring_expect(2'd2, 10'h000, 32'd0, 1'b1, 32'd0, "CTRL read after a core reset");
 
+        // drop numbering: drop markers take a number as well, and EVENTS keeps counting
+        ring_expect(2'd1, 10'h000, 32'h0000_0001, 1'b1, 32'h0000_0001, "CTRL drop numbering on");
+        repeat (8) @(posedge ring_clk);
+        model_numbering = 1'b1;
+        offer(0, 0, 1'b0, s_a, 32'd9100);
+        offer(1, 0, 1'b1, s_a, 32'd9101);
+        offer(2, 0, 1'b0, s_a, 32'd9102);
+        offer(3, 0, 1'b1, s_a, 32'd9103);
+        offer(0, 2, 1'b1, s_c, 32'd9110);
+        offer(1, 2, 1'b1, s_c, 32'd9111);
+        offer(2, 2, 1'b0, s_c, 32'd9112);
+        offer(3, 2, 1'b1, s_c, 32'd9113);
+        drain();
+        for (int d = 1; d <= 5; d++) begin
+            offer(0, 0, 1'b1, s_a, 32'd9200 + 100 * d);
+            offer(1, 0, 1'b1, s_a, 32'd9201 + 100 * d);
+            offer(0, d - 1, 1'b0, s_a, 32'd9250 + 100 * d);
+            drain();
+        end
+        for (int n = 0; n < 8; n++) begin
+            for (int p = 0; p < 4; p++) begin
+                offer(p, 0, (n + p) % 3 == 0, session_of(p % 2, 0), 32'd9800 + 4 * n + p);
+            end
+        end
+        drain();
+        random_traffic(1000, 24, 30, 6);
+        drain();
+        repeat (12) @(posedge ring_clk);
+        ring_expect(2'd2, 10'h001, 32'd0, 1'b1, model_events[0], "EVENTS over a change of bit 0");
+        ring_expect(2'd1, 10'h000, 32'h0000_0000, 1'b1, 32'h0000_0000, "CTRL drop numbering off");
+        repeat (8) @(posedge ring_clk);
+        model_numbering = 1'b0;
+
         // long random run
         random_traffic(3000, 48, 25, 8);
         drain();
