--- a/rtl/cxl_llr_registers.sv
+++ b/rtl/cxl_llr_registers.sv
@@ -84,7 +84,7 @@
     if (core_reset) begin
       cfg_inject_parity <= 1'b0;
       cfg_retry_timeout <= 16'd512;
-      cfg_retry_limit <= 4'd8;
+      cfg_retry_limit <= 4'd4;
       cfg_eb_threshold <= 6'd40;
     end else begin
       // The report of use wins over a write in the same cycle. The replay
@@ -111,6 +111,7 @@
   logic link_error_seen;
   logic parity_error_seen;
   logic protocol_error_seen;
+  logic crc_error_seen;
   logic status_write;
 
   assign status_write = write_strobe && access_index == INDEX_STATUS;
@@ -120,10 +121,12 @@
       link_error_seen <= 1'b0;
       parity_error_seen <= 1'b0;
       protocol_error_seen <= 1'b0;
+      crc_error_seen <= 1'b0;
     end else begin
       link_error_seen <= link_error || (link_error_seen && !(status_write && access_write_data[8]));
       parity_error_seen <= replay_parity_error || (parity_error_seen && !(status_write && access_write_data[9]));
       protocol_error_seen <= protocol_error || (protocol_error_seen && !(status_write && access_write_data[10]));
+      crc_error_seen <= crc_error || (crc_error_seen && !(status_write && access_write_data[11]));
     end
   end
 
@@ -164,7 +167,7 @@
     case (access_index)
       INDEX_ID: read_value = BLOCK_ID;
       INDEX_CONTROL: read_value = {31'd0, cfg_inject_parity};
-      INDEX_STATUS: read_value = {21'd0, protocol_error_seen, parity_error_seen, link_error_seen, 5'd0, aligned, discarding, link_run};
+      INDEX_STATUS: read_value = {20'd0, crc_error_seen, protocol_error_seen, parity_error_seen, link_error_seen, 5'd0, aligned, discarding, link_run};
       INDEX_RETRY_TIMEOUT: read_value = {16'd0, cfg_retry_timeout};
       INDEX_RETRY_LIMIT: read_value = {28'd0, cfg_retry_limit};
       INDEX_EB_THRESHOLD: read_value = {26'd0, cfg_eb_threshold};
