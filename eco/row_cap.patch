Release 1.2.1 change of the RTL: configuration bit 37 becomes row_cap, which caps outstanding
row requests at two. make applies it to a copy of rtl/ in build/eco (make eco-rtl).

diff --git a/rtl/act_ingress.sv b/rtl/act_ingress.sv
index d8ede6e..178ea4e 100644
--- a/rtl/act_ingress.sv
+++ b/rtl/act_ingress.sv
@@ -29,7 +29,8 @@ module act_ingress (
   output logic [1:0]  write_seq,         // token sequence of the packet being written
   output logic [7:0]  write_count,       // words written of that packet
   output logic [3:0]  act_flags,         // framing flag of each packet by sequence
-  output logic        clock_on
+  output logic        clock_on,
+  output logic        row_cap            // outstanding row requests capped at two
 );
 
   localparam logic [1:0] MODE_STREAM  = 2'd0;
@@ -228,6 +229,18 @@ module act_ingress (
       pending <= {in_data[30:0], in_data[36:32], in_data[44:40], in_data[52:48], in_data[62:56]};
   end
 
+  // ROW REQUEST CAP
+  // Bit 37 of a configuration beat. It does not travel with a token: it holds from the
+  // edge that takes the beat out of the input register until the next configuration
+  // beat or reset. The register is on the block clock, because release 1.2 builds it
+  // from a spare flop of release 1.1, which sits ahead of every clock gate.
+  always_ff @(posedge clk) begin
+    if (rst)
+      row_cap <= 1'b0;
+    else if (config_beat)
+      row_cap <= in_data[37];
+  end
+
   logic run_clk;
 
   clock_gate u_cg_run (
diff --git a/rtl/row_request.sv b/rtl/row_request.sv
index 7ba06ed..a87e7ac 100644
--- a/rtl/row_request.sv
+++ b/rtl/row_request.sv
@@ -4,6 +4,7 @@ module row_request (
   input  logic        rst,
   input  logic        port_clear,
   input  logic        scan_en,
+  input  logic        row_cap,           // at most two requests outstanding
 
   // QUEUE HEAD
   input  logic        head_offered,
@@ -86,8 +87,13 @@ module row_request (
   assign head_take = region_enable && !head_valid && head_offered;
 
   // Only a transfer lowers desc_ready, so with no descriptor pending it stays high
-  // until the descriptor of this request has gone.
-  assign can_raise = desc_ready && !desc_valid && (credits != 3'd0);
+  // until the descriptor of this request has gone. A credit comes back only with
+  // slot_free, so under the cap a request waits for three free slots, that is for fewer
+  // than two outstanding; requests already outstanding are never withdrawn.
+  logic slot_short;
+
+  assign slot_short = (credits == 3'd0) || (row_cap && (credits < 3'd3));
+  assign can_raise  = desc_ready && !desc_valid && !slot_short;
   assign raise     = can_raise && !req_valid
                      && (head_take ? !head_end_in : (head_valid && !head_end));
   assign push_end  = head_valid && head_end && !desc_valid && !req_valid;
diff --git a/rtl/vffn.sv b/rtl/vffn.sv
index 9cddd45..72995b9 100644
--- a/rtl/vffn.sv
+++ b/rtl/vffn.sv
@@ -174,6 +174,7 @@ module vffn #(
   logic [7:0]  write_count;
   logic [3:0]  act_flags;
   logic        ingress_clock_on;
+  logic        row_cap;
 
   logic [7:0]  element;
   logic        element_valid;
@@ -246,7 +247,8 @@ module vffn #(
     .write_seq        (write_seq),
     .write_count      (write_count),
     .act_flags        (act_flags),
-    .clock_on         (ingress_clock_on)
+    .clock_on         (ingress_clock_on),
+    .row_cap          (row_cap)
   );
 
   token_ctrl u_token_ctrl (
@@ -349,6 +351,7 @@ module vffn #(
     .rst               (rst),
     .port_clear        (port_clear),
     .scan_en           (scan_en),
+    .row_cap           (row_cap),
     .head_offered      (queue_valid),
     .head_end_in       (queue_end),
     .head_flag_in      (queue_flag),
