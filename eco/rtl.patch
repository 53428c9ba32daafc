diff --git a/rtl/cattail_ifd.sv b/rtl/cattail_ifd.sv
index aa141b9..1121b10 100644
--- a/rtl/cattail_ifd.sv
+++ b/rtl/cattail_ifd.sv
@@ -6,7 +6,7 @@ module cattail_ifd #(
   input  logic         axi_clk,
   input  logic         axi_rst_n,
 
-  // desc_data[63:40], ref_data[159:150] and scan_in are read by no logic of the design
+  // desc_data[63:41], ref_data[159:150] and scan_in are read by no logic of the design
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic         desc_valid,
   output logic         desc_ready,
@@ -94,7 +94,7 @@ module cattail_ifd #(
   logic         ref_space;
   logic         src_space;
   logic         desc_port_valid_q;
-  logic [39:0]  desc_port_data_q;
+  logic [40:0]  desc_port_data_q;
   logic         ref_port_valid_q;
   logic [149:0] ref_port_data_q;
   logic         src_port_valid_q;
@@ -148,9 +148,9 @@ module cattail_ifd #(
     end
   end
 
-  // descriptor bits 63:40 and reference pixel 15 carry nothing
+  // descriptor bits 63:41 and reference pixel 15 carry nothing
   always_ff @(posedge clk_desc_port) begin
-    desc_port_data_q <= desc_data[39:0];
+    desc_port_data_q <= desc_data[40:0];
   end
 
   always_ff @(posedge clk_ref_port) begin
@@ -163,7 +163,7 @@ module cattail_ifd #(
 
   // descriptor queue and stores
   logic         fifo_valid;
-  logic [39:0]  fifo_data;
+  logic [40:0]  fifo_data;
   logic         fifo_pop;
   logic         ref_window_done;
   logic         src_window_done;
@@ -244,6 +244,7 @@ module cattail_ifd #(
   logic [11:0]  unit_lambda;
   logic [11:0]  unit_step;
   logic [7:0]   unit_tag;
+  logic         unit_same_filter;
   logic [1:0]   plane_write_enable;
   logic         plane_write_valid;
   logic         plane_write_buffer;
@@ -291,7 +292,8 @@ module cattail_ifd #(
     .vread_slot_q        (vread_slot),
     .unit_lambda_q       (unit_lambda),
     .unit_step_q         (unit_step),
-    .unit_tag_q          (unit_tag)
+    .unit_tag_q          (unit_tag),
+    .unit_same_filter_q  (unit_same_filter)
   );
 
   ifd_coef u_coef (
@@ -366,6 +368,7 @@ module cattail_ifd #(
   logic [11:0]            pred_lambda;
   logic [11:0]            pred_step;
   logic [7:0]             pred_tag;
+  logic                   pred_same_filter;
 
   ifd_vpass #(.COLUMNS(COLUMNS)) u_vpass (
     .clk                (clk),
@@ -384,6 +387,7 @@ module cattail_ifd #(
     .unit_lambda        (unit_lambda),
     .unit_step          (unit_step),
     .unit_tag           (unit_tag),
+    .unit_same_filter   (unit_same_filter),
     .bcast_coef_v_q     (bcast_coef_v),
     .plane_read_enable  (plane_read_enable),
     .plane_read_address (plane_read_address),
@@ -402,7 +406,8 @@ module cattail_ifd #(
     .pred_source        (pred_source),
     .pred_lambda        (pred_lambda),
     .pred_step          (pred_step),
-    .pred_tag           (pred_tag)
+    .pred_tag           (pred_tag),
+    .pred_same_filter   (pred_same_filter)
   );
 
   // residual, transform, rate and cost
@@ -415,6 +420,7 @@ module cattail_ifd #(
   logic [11:0]        resid_lambda;
   logic [11:0]        resid_step;
   logic [7:0]         resid_tag;
+  logic               resid_same_filter;
   logic               coef_valid;
   logic [1:0]         coef_filter;
   logic [1:0]         coef_block;
@@ -423,6 +429,7 @@ module cattail_ifd #(
   logic [11:0]        coef_lambda;
   logic [11:0]        coef_step;
   logic [7:0]         coef_tag;
+  logic               coef_same_filter;
   logic [287:0]       table_bits;
   logic               commit_request;
   logic               commit_done;
@@ -433,6 +440,7 @@ module cattail_ifd #(
   logic [3*12-1:0]    sum_rate;
   logic [11:0]        sum_lambda;
   logic [7:0]         sum_tag;
+  logic               sum_same_filter;
   logic               decision_valid;
   logic [63:0]        decision_data;
 
@@ -451,6 +459,7 @@ module cattail_ifd #(
     .pred_lambda  (pred_lambda),
     .pred_step    (pred_step),
     .pred_tag     (pred_tag),
+    .pred_same_filter  (pred_same_filter),
     .resid_valid  (resid_valid),
     .resid_filter (resid_filter),
     .resid_block  (resid_block),
@@ -459,7 +468,8 @@ module cattail_ifd #(
     .resid_data   (resid_data),
     .resid_lambda (resid_lambda),
     .resid_step   (resid_step),
-    .resid_tag    (resid_tag)
+    .resid_tag    (resid_tag),
+    .resid_same_filter (resid_same_filter)
   );
 
   ifd_hadamard u_hadamard (
@@ -476,6 +486,7 @@ module cattail_ifd #(
     .resid_lambda (resid_lambda),
     .resid_step   (resid_step),
     .resid_tag    (resid_tag),
+    .resid_same_filter (resid_same_filter),
     .coef_valid   (coef_valid),
     .coef_filter  (coef_filter),
     .coef_block   (coef_block),
@@ -483,7 +494,8 @@ module cattail_ifd #(
     .coef_data    (coef_data),
     .coef_lambda  (coef_lambda),
     .coef_step    (coef_step),
-    .coef_tag     (coef_tag)
+    .coef_tag     (coef_tag),
+    .coef_same_filter (coef_same_filter)
   );
 
   ifd_rate u_rate (
@@ -499,6 +511,7 @@ module cattail_ifd #(
     .coef_lambda    (coef_lambda),
     .coef_step      (coef_step),
     .coef_tag       (coef_tag),
+    .coef_same_filter (coef_same_filter),
     .table_bits     (table_bits),
     .commit_request (commit_request),
     .commit_done    (commit_done),
@@ -508,7 +521,8 @@ module cattail_ifd #(
     .sum_satd       (sum_satd),
     .sum_rate       (sum_rate),
     .sum_lambda     (sum_lambda),
-    .sum_tag        (sum_tag)
+    .sum_tag        (sum_tag),
+    .sum_same_filter (sum_same_filter)
   );
 
   ifd_cost u_cost (
@@ -523,6 +537,7 @@ module cattail_ifd #(
     .sum_rate       (sum_rate),
     .sum_lambda     (sum_lambda),
     .sum_tag        (sum_tag),
+    .sum_same_filter (sum_same_filter),
     .decision_valid (decision_valid),
     .decision_data  (decision_data)
   );
diff --git a/rtl/ifd_cost.sv b/rtl/ifd_cost.sv
index 6723522..c00ea27 100644
--- a/rtl/ifd_cost.sv
+++ b/rtl/ifd_cost.sv
@@ -11,6 +11,7 @@ module ifd_cost (
   input  logic [3*12-1:0] sum_rate,
   input  logic [11:0]     sum_lambda,
   input  logic [7:0]      sum_tag,
+  input  logic            sum_same_filter,
 
   output logic            decision_valid,
   output logic [63:0]     decision_data
@@ -53,6 +54,7 @@ module ifd_cost (
   logic [3*12-1:0] hold_rate_q;
   logic [11:0]     bcast_lambda_q;
   logic [7:0]      hold_tag_q;
+  logic            hold_same_filter_q;
   logic [1:0]      hold_filter_q;
   logic            hold_last_q;
   logic            hold_clk;
@@ -69,6 +71,7 @@ module ifd_cost (
     hold_rate_q <= sum_rate;
     bcast_lambda_q <= sum_lambda;
     hold_tag_q <= sum_tag;
+    hold_same_filter_q <= sum_same_filter;
     hold_filter_q <= sum_filter;
     hold_last_q <= sum_last;
   end
@@ -84,6 +87,7 @@ module ifd_cost (
   logic [3:0]  q1_pair_q;
   logic        q1_final_q;
   logic [7:0]  q1_tag_q;
+  logic        q1_same_filter_q;
   logic        q1_clk;
 
   always_comb begin
@@ -111,6 +115,7 @@ module ifd_cost (
     q1_pair_q <= 4'(3 * select_vertical) + 4'(hold_filter_q);
     q1_final_q <= hold_last_q & select_q[2];
     q1_tag_q <= hold_tag_q;
+    q1_same_filter_q <= hold_same_filter_q;
   end
 
   // q2: cost, the low half has no bits below 2**4 to carry out of the shift
@@ -119,6 +124,7 @@ module ifd_cost (
   logic [11:0] q2_rate_q;
   logic [3:0]  q2_pair_q;
   logic [7:0]  q2_tag_q;
+  logic        q2_same_filter_q;
   logic        q2_clk;
 
   ifd_clock_gate u_q2_gate (
@@ -135,20 +141,23 @@ module ifd_cost (
     q2_pair_q <= q1_pair_q;
     q2_final_q <= q1_final_q;
     q2_tag_q <= q1_tag_q;
+    q2_same_filter_q <= q1_same_filter_q;
   end
 
-  // q3: running minimum, lower pair wins a tie
+  // q3: running minimum, lower pair wins a tie, same-filter units take pairs 0, 4 and 8 only
   logic [20:0] best_cost_q;
   logic [18:0] best_satd_q;
   logic [11:0] best_rate_q;
   logic [3:0]  best_pair_q;
   logic [7:0]  best_tag_q;
   logic        take;
+  logic        candidate;
   logic        best_clk;
 
+  assign candidate = ~q2_same_filter_q | (q2_pair_q == 4'd4) | (q2_pair_q == 4'd8);
   assign take = (q2_pair_q == 4'd0)
-              | (q2_cost_q < best_cost_q)
-              | ((q2_cost_q == best_cost_q) & (q2_pair_q < best_pair_q));
+              | (candidate & (q2_cost_q < best_cost_q))
+              | (candidate & (q2_cost_q == best_cost_q) & (q2_pair_q < best_pair_q));
 
   ifd_clock_gate u_best_gate (
     .clk         (clk),
diff --git a/rtl/ifd_desc_fifo.sv b/rtl/ifd_desc_fifo.sv
index cc19675..8c1a9a9 100644
--- a/rtl/ifd_desc_fifo.sv
+++ b/rtl/ifd_desc_fifo.sv
@@ -4,14 +4,14 @@ module ifd_desc_fifo (
   input  logic        run,
   input  logic        scan_en,
   input  logic        push,
-  input  logic [39:0] push_data,
+  input  logic [40:0] push_data,
   input  logic        pop,
-  output logic [39:0] head_data,
+  output logic [40:0] head_data,
   output logic        head_valid,
   output logic        space_q
 );
 
-  logic [39:0] entries_q [4];
+  logic [40:0] entries_q [4];
   logic [1:0]  write_pointer_q;
   logic [1:0]  read_pointer_q;
   logic [2:0]  count_q;
diff --git a/rtl/ifd_hadamard.sv b/rtl/ifd_hadamard.sv
index 96971c8..d89d833 100644
--- a/rtl/ifd_hadamard.sv
+++ b/rtl/ifd_hadamard.sv
@@ -13,6 +13,7 @@ module ifd_hadamard (
   input  logic [11:0]        resid_lambda,
   input  logic [11:0]        resid_step,
   input  logic [7:0]         resid_tag,
+  input  logic               resid_same_filter,
 
   output logic               coef_valid,
   output logic [1:0]         coef_filter,
@@ -21,7 +22,8 @@ module ifd_hadamard (
   output logic [3*16*15-1:0] coef_data,
   output logic [11:0]        coef_lambda,
   output logic [11:0]        coef_step,
-  output logic [7:0]         coef_tag
+  output logic [7:0]         coef_tag,
+  output logic               coef_same_filter
 );
 
   // sequency-ordered 4-point transforms
@@ -111,6 +113,7 @@ module ifd_hadamard (
     coef_lambda <= resid_lambda;
     coef_step <= resid_step;
     coef_tag <= resid_tag;
+    coef_same_filter <= resid_same_filter;
   end
 
   // column transform once the block is complete
diff --git a/rtl/ifd_rate.sv b/rtl/ifd_rate.sv
index d026c24..6d9ec32 100644
--- a/rtl/ifd_rate.sv
+++ b/rtl/ifd_rate.sv
@@ -12,6 +12,7 @@ module ifd_rate (
   input  logic [11:0]        coef_lambda,
   input  logic [11:0]        coef_step,
   input  logic [7:0]         coef_tag,
+  input  logic               coef_same_filter,
 
   input  logic [287:0]       table_bits,
   input  logic               commit_request,
@@ -23,7 +24,8 @@ module ifd_rate (
   output logic [3*19-1:0]    sum_satd,
   output logic [3*12-1:0]    sum_rate,
   output logic [11:0]        sum_lambda,
-  output logic [7:0]         sum_tag
+  output logic [7:0]         sum_tag,
+  output logic               sum_same_filter
 );
 
   // zig-zag scan as positions 4u+v
@@ -100,6 +102,7 @@ module ifd_rate (
   logic        block_last_q;
   logic [11:0] block_lambda_q;
   logic [7:0]  block_tag_q;
+  logic        block_same_filter_q;
   logic        block_clk;
 
   ifd_clock_gate u_block_gate (
@@ -116,6 +119,7 @@ module ifd_rate (
     block_last_q <= coef_last;
     block_lambda_q <= coef_lambda;
     block_tag_q <= coef_tag;
+    block_same_filter_q <= coef_same_filter;
   end
 
   // p1: one pair a cycle, magnitudes and thresholds
@@ -175,6 +179,7 @@ module ifd_rate (
   always_ff @(posedge fields_clk) begin
     sum_lambda <= block_lambda_q;
     sum_tag <= block_tag_q;
+    sum_same_filter <= block_same_filter_q;
   end
 
   // p2: level bins and satd partial sums
diff --git a/rtl/ifd_resid.sv b/rtl/ifd_resid.sv
index 2fb9a48..d10c093 100644
--- a/rtl/ifd_resid.sv
+++ b/rtl/ifd_resid.sv
@@ -16,6 +16,7 @@ module ifd_resid #(
   input  logic [11:0]             pred_lambda,
   input  logic [11:0]             pred_step,
   input  logic [7:0]              pred_tag,
+  input  logic                    pred_same_filter,
 
   output logic                    resid_valid,
   output logic [1:0]              resid_filter,
@@ -25,7 +26,8 @@ module ifd_resid #(
   output logic [3*4*11-1:0]       resid_data,
   output logic [11:0]             resid_lambda,
   output logic [11:0]             resid_step,
-  output logic [7:0]              resid_tag
+  output logic [7:0]              resid_tag,
+  output logic                    resid_same_filter
 );
 
   localparam int GROUPS = 4 / COLUMNS;
@@ -112,6 +114,7 @@ module ifd_resid #(
     resid_lambda <= pred_lambda;
     resid_step <= pred_step;
     resid_tag <= pred_tag;
+    resid_same_filter <= pred_same_filter;
   end
 
   // output valid
diff --git a/rtl/ifd_sched.sv b/rtl/ifd_sched.sv
index 9ca2f9c..1a0068a 100644
--- a/rtl/ifd_sched.sv
+++ b/rtl/ifd_sched.sv
@@ -6,7 +6,7 @@ module ifd_sched #(
   input  logic        run,
   input  logic        scan_en,
   input  logic        desc_valid,
-  input  logic [39:0] desc_data,
+  input  logic [40:0] desc_data,
   output logic        desc_pop,
   input  logic        ref_window_done,
   input  logic        src_window_done,
@@ -37,7 +37,8 @@ module ifd_sched #(
   output logic [1:0]  vread_slot_q,
   output logic [11:0] unit_lambda_q,
   output logic [11:0] unit_step_q,
-  output logic [7:0]  unit_tag_q
+  output logic [7:0]  unit_tag_q,
+  output logic        unit_same_filter_q
 );
 
   localparam int GROUPS = 8 / COLUMNS;
@@ -49,7 +50,7 @@ module ifd_sched #(
 
   // horizontal pass state
   logic        hprep_valid_q;
-  logic [39:0] hprep_desc_q;
+  logic [40:0] hprep_desc_q;
   logic [8:0]  h_index_q;
   logic [3:0]  h_row_q;
   logic [1:0]  h_type_q;
@@ -59,7 +60,7 @@ module ifd_sched #(
   logic [3:0]  ref_avail_q;
   logic [2:0]  src_avail_q;
   logic [1:0]  src_next_slot_q;
-  logic [35:0] buffer_desc_q [2];
+  logic [36:0] buffer_desc_q [2];
   logic [1:0]  buffer_slot_q [2];
 
   // plane write port
@@ -267,7 +268,7 @@ module ifd_sched #(
 
   // descriptor and source slot of each plane buffer
   always_ff @(posedge clk_buffer) begin
-    buffer_desc_q[h_unit_q[0]] <= hprep_desc_q[39:4];
+    buffer_desc_q[h_unit_q[0]] <= hprep_desc_q[40:4];
     buffer_slot_q[h_unit_q[0]] <= src_next_slot_q;
   end
 
@@ -288,6 +289,7 @@ module ifd_sched #(
     unit_lambda_q <= buffer_desc_q[v_target[0]][15:4];
     unit_step_q <= buffer_desc_q[v_target[0]][27:16];
     unit_tag_q <= buffer_desc_q[v_target[0]][35:28];
+    unit_same_filter_q <= buffer_desc_q[v_target[0]][36];
     vprep_slot_q <= buffer_slot_q[v_target[0]];
   end
 
diff --git a/rtl/ifd_vpass.sv b/rtl/ifd_vpass.sv
index 9e1497b..dce4b8a 100644
--- a/rtl/ifd_vpass.sv
+++ b/rtl/ifd_vpass.sv
@@ -17,6 +17,7 @@ module ifd_vpass #(
   input  logic [11:0]               unit_lambda,
   input  logic [11:0]               unit_step,
   input  logic [7:0]                unit_tag,
+  input  logic                      unit_same_filter,
   input  logic [159:0]              bcast_coef_v_q,
   output logic [1:0]                plane_read_enable,
   output logic [6:0]                plane_read_address,
@@ -35,7 +36,8 @@ module ifd_vpass #(
   output logic [COLUMNS*10-1:0]     pred_source,
   output logic [11:0]               pred_lambda,
   output logic [11:0]               pred_step,
-  output logic [7:0]                pred_tag
+  output logic [7:0]                pred_tag,
+  output logic                      pred_same_filter
 );
 
   localparam int LANES = 3 * COLUMNS;
@@ -360,6 +362,7 @@ module ifd_vpass #(
     pred_lambda <= unit_lambda;
     pred_step <= unit_step;
     pred_tag <= unit_tag;
+    pred_same_filter <= unit_same_filter;
   end
 
 endmodule
