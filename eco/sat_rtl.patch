diff -ru a/rtl/ssn_config.sv b/rtl/ssn_config.sv
--- a/rtl/ssn_config.sv
+++ b/rtl/ssn_config.sv
@@ -33,6 +33,8 @@
   input  logic             bad_beat_event,
   input  logic [LANES-1:0] sec_events,
   input  logic [LANES-1:0] ded_events,
+  input  logic             operand_saturated,
+  input  logic             clamped_capture,
   output logic             table_read_pending,
   output logic             ring_read_request,
   output logic             ring_read_bank,
@@ -90,6 +92,10 @@
   logic        ded_seen;
   logic        lookup_miss_seen;
   logic        bad_beat_seen;
+  logic        operand_saturated_seen;
+  logic        result_saturated_seen;
+  logic        step_saturated;
+  logic [15:0] saturated_count;
   logic [31:0] step_count;
   logic [15:0] overrun_count;
   logic [15:0] malformed_count;
@@ -146,7 +152,7 @@
 
   // address decode
   assign register_space = access_address[15:8] == 8'h00;
-  assign register_listed = register_space && (access_address[7:0] <= 8'h0e || access_address[7:4] == 4'h1);
+  assign register_listed = register_space && (access_address[7:0] <= 8'h0f || access_address[7:4] == 4'h1);
   assign descriptor_read = access_address[15:6] == 10'h004;
   assign operand_read = access_address[15:8] == 8'h02;
   assign lookup_read = access_address[15:7] == 9'h006 && access_address[3:0] < 4'd12;
@@ -323,6 +329,19 @@
     end
   end
 
+  // saturation status, set wins over a clearing write as above
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      operand_saturated_seen <= 1'b0;
+      result_saturated_seen <= 1'b0;
+      step_saturated <= 1'b0;
+    end else begin
+      operand_saturated_seen <= (operand_saturated_seen & !(register_write && register_index == 5'h03 && access_data[2])) | operand_saturated;
+      result_saturated_seen <= (result_saturated_seen & !(register_write && register_index == 5'h03 && access_data[3])) | clamped_capture;
+      step_saturated <= !step_start && (step_saturated || operand_saturated);
+    end
+  end
+
   // counters
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -387,13 +406,22 @@
     .count    (lookup_miss_count)
   );
 
+  // steps with a saturated operand, counted at the first one of the step
+  ssn_event_counter u_saturated_count (
+    .clk      (clk),
+    .rst_n    (rst_n),
+    .clear    (register_write && register_index == 5'h0f),
+    .increment(operand_saturated && !step_saturated),
+    .count    (saturated_count)
+  );
+
   // register read
   always_comb begin
     case (register_index)
       5'h00: register_value = {24'h53534e, 8'(LANES)};
       5'h01: register_value = {29'd0, control_start_steps, control_enable};
       5'h02: register_value = {30'd0, active_region, swap_pending};
-      5'h03: register_value = {20'd0, bad_beat_seen, lookup_miss_seen, ded_seen, reset_seen, 6'd0, stopped, running};
+      5'h03: register_value = {20'd0, bad_beat_seen, lookup_miss_seen, ded_seen, reset_seen, 4'd0, result_saturated_seen, operand_saturated_seen, stopped, running};
       5'h04: register_value = step_count;
       5'h05: register_value = {16'd0, overrun_count};
       5'h06: register_value = {16'd0, malformed_count};
@@ -405,6 +433,7 @@
       5'h0c: register_value = {21'd0, nodal_size};
       5'h0d: register_value = switch_state;
       5'h0e: register_value = {16'd0, diode_flags};
+      5'h0f: register_value = {16'd0, saturated_count};
       default: register_value = {25'd0, map[register_index[3:0]]};
     endcase
   end
diff -ru a/rtl/ssn_result_out.sv b/rtl/ssn_result_out.sv
--- a/rtl/ssn_result_out.sv
+++ b/rtl/ssn_result_out.sv
@@ -11,8 +11,10 @@
   input  logic         row_result_valid,
   input  logic [6:0]   row_result_entry,
   input  logic [31:0]  row_result_value,
+  input  logic         row_result_clamped,
   input  logic [111:0] result_map,
-  output logic         result_buffer_free
+  output logic         result_buffer_free,
+  output logic         clamped_capture
 );
 
   logic [31:0]  slot [2][16];
@@ -67,6 +69,15 @@
     end
   end
 
+  // a clamped row result taken by any slot of the filling buffer
+  logic [15:0] mapped;
+
+  for (genvar index = 0; index < 16; index++) begin : gen_mapped
+    assign mapped[index] = row_result_entry == result_map[7*index +: 7];
+  end
+
+  assign clamped_capture = row_result_valid && row_result_clamped && (|mapped);
+
   // buffer state
   assign last_inside = (head_valid & head_last) | (spare_valid & spare_last);
   assign departed = departing & !last_inside;
diff -ru a/rtl/ssn_tile.sv b/rtl/ssn_tile.sv
--- a/rtl/ssn_tile.sv
+++ b/rtl/ssn_tile.sv
@@ -140,6 +140,9 @@
   logic        row_result_valid;
   logic [6:0]  row_result_entry;
   logic [31:0] row_result_value;
+  logic        operand_saturated;
+  logic        row_result_clamped;
+  logic        clamped_capture;
 
   // datapath
   logic [LANES-1:0]    bank_read_lanes;
@@ -315,7 +318,9 @@
     .observe_value       (observe_value),
     .row_result_valid    (row_result_valid),
     .row_result_entry    (row_result_entry),
-    .row_result_value    (row_result_value)
+    .row_result_value    (row_result_value),
+    .operand_saturated   (operand_saturated),
+    .row_result_clamped  (row_result_clamped)
   );
 
   ssn_source_in u_source_in (
@@ -350,8 +355,10 @@
     .row_result_valid  (row_result_valid),
     .row_result_entry  (row_result_entry),
     .row_result_value  (row_result_value),
+    .row_result_clamped(row_result_clamped),
     .result_map        (result_map),
-    .result_buffer_free(result_buffer_free)
+    .result_buffer_free(result_buffer_free),
+    .clamped_capture   (clamped_capture)
   );
 
   ssn_coef_load #(
@@ -448,6 +455,8 @@
     .bad_beat_event         (bad_beat_event),
     .sec_events             (sec_events),
     .ded_events             (ded_events),
+    .operand_saturated      (operand_saturated),
+    .clamped_capture        (clamped_capture),
     .table_read_pending     (table_read_pending),
     .ring_read_request      (ring_read_request),
     .ring_read_bank         (ring_read_bank),
diff -ru a/rtl/ssn_vector_store.sv b/rtl/ssn_vector_store.sv
--- a/rtl/ssn_vector_store.sv
+++ b/rtl/ssn_vector_store.sv
@@ -29,7 +29,9 @@
   output logic [31:0]         observe_value,
   output logic                row_result_valid,
   output logic [6:0]          row_result_entry,
-  output logic [31:0]         row_result_value
+  output logic [31:0]         row_result_value,
+  output logic                operand_saturated,
+  output logic                row_result_clamped
 );
 
   // write port arbitration, row result first, then source, then vector-entry beat
@@ -165,6 +167,14 @@
   assign operand_high = !selected_data[63] && ((|selected_data[62:51]) || rounding_carry);
   assign operand_low = selected_data[63] && !((&selected_data[62:52]) && (selected_data[51] || rounding_carry));
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      operand_saturated <= 1'b0;
+    end else begin
+      operand_saturated <= operand_pending && (operand_high || operand_low);
+    end
+  end
+
   always_ff @(posedge operand_clock) begin
     if (operand_high) begin
       operand <= 24'h7fffff;
@@ -233,9 +243,11 @@
     if (!rst_n) begin
       observe_valid <= 1'b0;
       row_result_valid <= 1'b0;
+      row_result_clamped <= 1'b0;
     end else begin
       observe_valid <= observe_next;
       row_result_valid <= |write_row;
+      row_result_clamped <= (|write_row) && (port_high || port_low);
     end
   end
 
