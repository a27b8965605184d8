--- a/rtl/cxl_llr_packer.sv
+++ b/rtl/cxl_llr_packer.sv
@@ -105,6 +105,19 @@
   assign head_valid = buffer_count != 2'd0;
   assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);
 
+  // Outside RUN a beat's headers are dropped as it is taken, all but a
+  // MemData, which still needs its look-up to free a cancelled entry or to
+  // report a missing one. Its chunks follow it out at the look-up.
+  logic [1:0] taken_mem_data;
+  logic [1:0] taken_slot_valid;
+
+  assign taken_mem_data = mem_data_slots(tl_rsp_data, tl_rsp_slot_valid, tl_rsp_slot_kind);
+
+  for (genvar slot = 0; slot < 2; slot++) begin : taken_slot
+    assign taken_slot_valid[slot] = tl_rsp_slot_valid[slot]
+                                    && (link_run || tl_rsp_slot_kind[slot] || taken_mem_data[slot]);
+  end
+
   // buffer entries, each on its own gated clock
   logic [1:0] buffer_write;
 
@@ -124,10 +137,10 @@
     always_ff @(posedge entry_clock) begin
       beat <= '{
         data: tl_rsp_data,
-        slot_valid: tl_rsp_slot_valid,
+        slot_valid: taken_slot_valid,
         slot_kind: tl_rsp_slot_kind,
         index: tl_rsp_index,
-        mem_data: mem_data_slots(tl_rsp_data, tl_rsp_slot_valid, tl_rsp_slot_kind)
+        mem_data: taken_mem_data
       };
     end
 
