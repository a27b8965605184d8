diff -ruN a/model/cxl_llr_ref.sv b/model/cxl_llr_ref.sv
--- a/model/cxl_llr_ref.sv
+++ b/model/cxl_llr_ref.sv
@@ -92,6 +92,11 @@
     logic [3:0] retry_limit;
     logic [5:0] eb_threshold;
 
+    // STATUS[11], set by every flit that CRC_ERRORS counts. The bench reports a damaged
+    // flit when it reaches the pins, so the bit is compared only once no such flit is
+    // still on its way and no clear meets one.
+    bit crc_error_seen;
+
     function new();
       errors = 0;
       registers_reset();
@@ -385,12 +390,14 @@
 
     function void registers_reset();
       retry_timeout = 16'd512;
-      retry_limit = 4'd8;
+      retry_limit = 4'd4;
       eb_threshold = 6'd40;
+      crc_error_seen = 0;
     endfunction
 
     function void register_written(logic [11:0] address, logic [31:0] value);
       case (address)
+        REG_STATUS: if (value[11]) crc_error_seen = 0;
         REG_RETRY_TIMEOUT: retry_timeout = value[15:0];
         REG_RETRY_LIMIT: retry_limit = value[3:0];
         REG_EB_THRESHOLD: eb_threshold = value[5:0];
@@ -398,6 +405,14 @@
       endcase
     endfunction
 
+    function void flit_failed();
+      crc_error_seen = 1;
+    endfunction
+
+    function logic [31:0] status_crc_error();
+      return {20'd0, crc_error_seen, 11'd0};
+    endfunction
+
     // value of a register that holds no live state, or -1
     function longint stored_register(logic [11:0] address);
       case (address)
diff -ruN a/tb/cxl_llr_scan_tb.sv b/tb/cxl_llr_scan_tb.sv
--- a/tb/cxl_llr_scan_tb.sv
+++ b/tb/cxl_llr_scan_tb.sv
@@ -744,6 +744,7 @@
     #(PERIOD / 4);
     hresetn = 1'b1;
     expect_reg(REG_CRC_ERRORS, 32'(partner.damaged_at_pins - base), 32'hFFFF_FFFF, "CRC_ERRORS after an hresetn pulse");
+    expect_reg(REG_STATUS, 32'h800, 32'h800, "crc_error after an hresetn pulse");
 
     // core_rst_n: the core outputs clear at the first edge in reset and tl_rsp_ready rises at
     // the first edge out of it
@@ -763,7 +764,8 @@
     if (tl_rsp_ready !== 1'b1) error("tl_rsp_ready low after the first edge out of a core reset");
     wait_link_up(1000);
     if (partner.init_entries == restarts) error("no init exchange after a core reset");
-    expect_reg(REG_RETRY_LIMIT, 32'd8, 32'hFFFF_FFFF, "after a core reset");
+    expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "after a core reset");
+    expect_reg(REG_STATUS, 32'h0, 32'h800, "crc_error after a core reset");
     traffic(50);
     edges(600);
     quiesce(3000);
@@ -773,12 +775,56 @@
     if (tl.good_count == 0 || partner.first_sends == 0) error("no traffic in scan mode");
   endtask
 
+  // A write of 1 to STATUS[11] served in the cycle in which a bad flit sets it. On one clock
+  // the cycle that serves an access and the one that counts a flit lie a fixed number of
+  // edges after the access starts and after the flit reaches the pins. A read started at
+  // some edge sees every flit counted before it, so a write started at the same edge must
+  // keep every flit that the read missed, or that flit is lost. Over the sweep one of the
+  // two must see each flit, and the sweep must cross from one to the other.
+  task automatic test_clear_race();
+    logic [31:0] value;
+    int base;
+    bit read_saw[int];
+    bit write_kept[int];
+    bit crossed_read;
+    bit crossed_write;
+    for (int delay = 0; delay < 20; delay++) begin
+      for (int write = 0; write < 2; write++) begin
+        reg_write(REG_STATUS, 32'h800);
+        expect_reg(REG_STATUS, 32'h0, 32'h800, "crc_error before a trial");
+        base = partner.damaged_at_pins;
+        partner.inject_damage = DAMAGE_CRC;
+        partner.inject_count[FLIT_IDLE] = 1;
+        while (partner.damaged_at_pins == base) edges(1);
+        edges(delay);
+        if (write) reg_write(REG_STATUS, 32'h800);
+        else begin
+          reg_read(REG_STATUS, value);
+          read_saw[delay] = value[11];
+        end
+        edges(80);
+        reg_read(REG_STATUS, value);
+        if (write) write_kept[delay] = value[11];
+        else if (!value[11]) error($sformatf("trial %0d: bad flit did not set crc_error", delay));
+      end
+      if (tl.debug) $display("DEBUG trial %0d: read saw %0b, write kept %0b", delay, read_saw[delay], write_kept[delay]);
+      if (read_saw[delay] == write_kept[delay])
+        error($sformatf("a bad flit %0d edges before the access: read saw %0b and a write of 1 kept %0b", delay, read_saw[delay], write_kept[delay]));
+      if (read_saw[delay]) crossed_read = 1;
+      if (write_kept[delay]) crossed_write = 1;
+    end
+    if (!crossed_read || !crossed_write) error("the sweep did not cross the cycle in which the access is served");
+    reg_write(REG_STATUS, 32'h900);
+    expect_reg(REG_STATUS, 32'h5, 32'hFFFF_FFFF, "after the race trials");
+  endtask
+
   task automatic run_test();
     test_normal_mode();
     set_mode(1);
     test_release_at_once();
     test_receive_release();
     test_traffic();
+    test_clear_race();
     finish();
   endtask
 
diff -ruN a/tb/cxl_llr_tb.sv b/tb/cxl_llr_tb.sv
--- a/tb/cxl_llr_tb.sv
+++ b/tb/cxl_llr_tb.sv
@@ -256,6 +256,15 @@
 
   always @(negedge core_clk) if (tl_verdict_valid === 1'b1) verdict_cycles.push_back(core_cycle);
 
+  // damaged flits at the pins, for STATUS[11]
+  int damaged_reported = 0;
+  bit streaming = 0;
+
+  always @(posedge core_clk) begin
+    if (partner.damaged_at_pins != damaged_reported) model.flit_failed();
+    damaged_reported = partner.damaged_at_pins;
+  end
+
   // tx_clk is core_clk inverted, and its delay is well under a quarter period
   always @(core_clk) begin
     #(0.00025 * core_high_ps);
@@ -286,6 +295,10 @@
     if ((value & mask) !== (expected & mask)) error($sformatf("%s: register %h reads %h, %h expected (mask %h)", what, address, value, expected, mask));
   endtask
 
+  task automatic expect_crc_error(string what);
+    expect_reg(REG_STATUS, model.status_crc_error(), 32'h800, {what, ": crc_error"});
+  endtask
+
   task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
     logic [31:0] value;
     bit failed;
@@ -333,6 +346,7 @@
     logic [31:0] value;
     expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, {what, ": tracker count"});
     expect_reg(REG_STATUS, 32'h5, 32'h707, {what, ": status"});
+    if (exact_counters && exact_crc || model.crc_error_seen) expect_crc_error(what);
     expect_reg(REG_SEQ_STATE, {8'd0, partner.expected, partner.expected, partner.next_seq}, 32'hFFFF_FFFF, {what, ": sequence state"});
     if (!exact_counters) return;
     expect_reg(REG_RETRIES_SENT, partner.retry_flits_seen - base_retry_flits, 32'hFFFF_FFFF, {what, ": retries sent"});
@@ -520,6 +534,8 @@
     partner.host_retry_timeout = 150;
     partner.replay_idle_percent = 30;
     power_on();
+    expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "RETRY_LIMIT after power-on");
+    expect_reg(REG_STATUS, 32'h5, 32'hFFFF_FFFF, "status after the init exchange");
     reg_write(REG_RETRY_TIMEOUT, 32'd64);
     clear_counters();
 
@@ -573,6 +589,52 @@
     expect_reg(REG_CRC_ERRORS, partner.damaged_at_pins - base_damaged_at_pins, 32'hFFFF_FFFF, "CRC_ERRORS on a quiet link");
     $display("FIGURE retry_latency_cycles %0d", latency_max);
 
+    // crc_error from a bad CRC field, a flipped header or payload bit, and a malformed flit
+    // with a good CRC
+    for (int round = 0; round < 8; round++) begin
+      partner.inject_damage = damage_t'(round % 4);
+      reg_write(REG_STATUS, 32'h800);
+      expect_crc_error($sformatf("before damage %s", partner.inject_damage.name()));
+      base = partner.retry_flits_seen;
+      partner.inject_count[FLIT_IDLE] = 1;
+      wait_retry_from_block(base, 400, "damaged idle flit");
+      cycles(30);
+      expect_crc_error($sformatf("after damage %s", partner.inject_damage.name()));
+    end
+
+    // Writes of 1 to STATUS[11] while every other idle arrives damaged, so that the receiver
+    // stays aligned. Each read between the writes comes after more bad flits, so it must find
+    // the bit set again, and the count must hold every damaged flit whatever the writes met.
+    clear_counters();
+    partner.inject_damage = DAMAGE_CRC;
+    streaming = 1;
+    fork
+      begin
+        longint damaged_end;
+        damaged_end = -68;
+        while (streaming) begin
+          if (partner.inject_count[FLIT_IDLE] == 0 && partner.bytes_pushed >= damaged_end + 68) begin
+            partner.inject_count[FLIT_IDLE] = 1;
+            while (partner.inject_count[FLIT_IDLE] != 0) cycles(1);
+            damaged_end = partner.bytes_pushed;
+          end
+          cycles(1);
+        end
+      end
+    join_none
+    while (partner.damaged_at_pins == base_damaged_at_pins) cycles(1);
+    for (int round = 0; round < 12; round++) begin
+      reg_write(REG_STATUS, 32'h800);
+      expect_reg(REG_STATUS, 32'h804, 32'h804, "crc_error while damaged flits stream");
+    end
+    streaming = 0;
+    while (partner.inject_count[FLIT_IDLE] != 0) cycles(1);
+    cycles(100);
+    expect_crc_error("after the stream of damaged flits");
+    expect_reg(REG_CRC_ERRORS, partner.damaged_at_pins - base_damaged_at_pins, 32'hFFFF_FFFF, "CRC_ERRORS after the stream");
+    reg_write(REG_STATUS, 32'h900);
+    expect_reg(REG_STATUS, 32'h005, 32'hFFFF_FFFF, "after the stream, both sticky bits cleared");
+
     // our retry requests damaged on the way: the block retries, and our timer repeats ours
     for (int round = 0; round < 3; round++) begin
       cycles($urandom_range(40, 20));
@@ -686,6 +748,30 @@
 
     quiesce(4000);
     check_quiet_state("crc", 1, 0);
+
+    // Link error at the reset value of RETRY_LIMIT, which this test never writes. The host
+    // ignores the block's request, and the bit rises with the fourth repeat, not before.
+    if (model.retry_limit != 4'd4) error("RETRY_LIMIT was written before the reset-limit check");
+    expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "RETRY_LIMIT before the reset-limit check");
+    partner.ignore_retry = 1;
+    partner.all_reads = 1;
+    partner.retry_gaps.delete();
+    base = partner.retry_flits_seen;
+    partner.inject_damage = DAMAGE_PAYLOAD;
+    partner.inject_count[FLIT_PROTOCOL] = 1;
+    partner.request_budget = 1;
+    wait_retry_from_block(base, 400, "reset limit");
+    for (int repeat_count = 1; repeat_count <= 4; repeat_count++) begin
+      wait_retry_from_block(base + repeat_count, 400, $sformatf("reset limit, repeat %0d", repeat_count));
+      cycles(8);
+      expect_reg(REG_STATUS, repeat_count == 4 ? 32'h102 : 32'h002, 32'h102, $sformatf("reset limit, %0d repeats", repeat_count));
+    end
+    partner.ignore_retry = 0;
+    cycles(300);
+    expect_reg(REG_STATUS, 32'h105, 32'h107, "link error at the reset limit after recovery");
+    reg_write(REG_STATUS, 32'h100);
+    expect_reg(REG_STATUS, 32'h005, 32'h707, "link error at the reset limit cleared");
+    quiesce(3000);
   endtask
 
   // Random tl_req_ready: short stalls cost nothing, long ones refuse flits, failures meet
@@ -950,7 +1036,7 @@
     expect_reg(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, "CONTROL");
     expect_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS");
     expect_reg(REG_RETRY_TIMEOUT, 32'd512, 32'hFFFF_FFFF, "RETRY_TIMEOUT");
-    expect_reg(REG_RETRY_LIMIT, 32'd8, 32'hFFFF_FFFF, "RETRY_LIMIT");
+    expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "RETRY_LIMIT");
     expect_reg(REG_EB_THRESHOLD, 32'd40, 32'hFFFF_FFFF, "EB_THRESHOLD");
     expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, "TRACKER_COUNT");
     expect_reg(REG_CRC_ERRORS, 32'd0, 32'hFFFF_FFFF, "CRC_ERRORS");
@@ -1070,6 +1156,7 @@
     expect_reg(REG_TRACKER_COUNT, 32'd80, 32'hFFFF_FFFF, "TRACKER_COUNT after a refusal");
     tl.hold_answers = 0;
     quiesce(3000);
+    expect_reg(REG_STATUS, 32'h5, 32'hFFFF_FFFF, "STATUS after refusals");
     clear_counters();
 
     // counters cleared by any write
@@ -1079,6 +1166,7 @@
       wait_retry_from_block(base, 400, "counter test");
       cycles(60);
     end
+    expect_reg(REG_STATUS, 32'h805, 32'hFFFF_FFFF, "STATUS after three failures");
     expect_reg(REG_CRC_ERRORS, 32'd3, 32'hFFFF_FFFF, "CRC_ERRORS after three failures");
     expect_reg(REG_RETRIES_SENT, 32'd3, 32'hFFFF_FFFF, "RETRIES_SENT after three failures");
     partner.all_reads = 1;
@@ -1092,6 +1180,13 @@
     expect_reg(REG_CRC_ERRORS, 32'd0, 32'hFFFF_FFFF, "CRC_ERRORS cleared");
     expect_reg(REG_RETRIES_SENT, 32'd0, 32'hFFFF_FFFF, "RETRIES_SENT cleared");
     expect_reg(REG_REPLAYS, 32'd0, 32'hFFFF_FFFF, "REPLAYS cleared");
+
+    // crc_error stays through the counter's clear and writes of 0, and a write of 1 clears it
+    expect_reg(REG_STATUS, 32'h805, 32'hFFFF_FFFF, "crc_error after CRC_ERRORS cleared");
+    reg_write(REG_STATUS, 32'h0);
+    expect_reg(REG_STATUS, 32'h805, 32'hFFFF_FFFF, "crc_error after writing 0");
+    reg_write(REG_STATUS, 32'h800);
+    expect_reg(REG_STATUS, 32'h005, 32'hFFFF_FFFF, "crc_error cleared");
     base_retry_flits = partner.retry_flits_seen;
     base_retries_sent_good = partner.retries_sent_good;
     base_retries_with_replay = partner.retries_with_replay;
@@ -1111,26 +1206,32 @@
     partner.request_budget = 1;
     wait_retry_from_block(base, 400, "link error");
     wait_retry_from_block(base + 1, 400, "first repeat");
-    expect_reg(REG_STATUS, 32'h002, 32'h702, "one repeat");
+    expect_reg(REG_STATUS, 32'h802, 32'hF02, "one repeat");
     wait_retry_from_block(base + 2, 400, "second repeat");
     cycles(8);
-    expect_reg(REG_STATUS, 32'h102, 32'h702, "two repeats");
+    expect_reg(REG_STATUS, 32'h902, 32'hF02, "two repeats");
     foreach (partner.retry_gaps[index])
       if (partner.retry_gaps[index] < 64 || partner.retry_gaps[index] > 80) error($sformatf("retry timer of 10 repeated after %0d cycles", partner.retry_gaps[index]));
     partner.ignore_retry = 0;
     cycles(200);
-    expect_reg(REG_STATUS, 32'h105, 32'h707, "link error stays after recovery");
+    expect_reg(REG_STATUS, 32'h905, 32'hFFFF_FFFF, "link error stays after recovery");
     reg_write(REG_STATUS, 32'h0);
-    expect_reg(REG_STATUS, 32'h105, 32'h707, "link error after writing 0");
+    expect_reg(REG_STATUS, 32'h905, 32'hFFFF_FFFF, "link error after writing 0");
 
-    // ones in bits 8 to 10 of a write elsewhere clear nothing
-    reg_write(REG_ID, 32'h0000_0700);
-    reg_write(REG_RETRY_LIMIT, 32'h0000_0702);
-    reg_write(REG_CRC_ERRORS, 32'h0000_0700);
-    reg_write(REG_SEQ_STATE, 32'h0000_0700);
-    expect_reg(REG_STATUS, 32'h105, 32'h707, "link error after writes to other registers");
+    // ones in bits 8 to 11 of a write elsewhere clear nothing
+    reg_write(REG_ID, 32'h0000_0F00);
+    reg_write(REG_RETRY_LIMIT, 32'h0000_0F02);
+    reg_write(REG_CRC_ERRORS, 32'h0000_0F00);
+    reg_write(REG_SEQ_STATE, 32'h0000_0F00);
+    expect_reg(REG_STATUS, 32'h905, 32'hFFFF_FFFF, "link error after writes to other registers");
+
+    // each sticky bit clears with its own bit of the write alone
+    reg_write(REG_STATUS, 32'hFFFF_F6FF);
+    expect_reg(REG_STATUS, 32'h905, 32'hFFFF_FFFF, "sticky bits after a write of every other bit");
     reg_write(REG_STATUS, 32'h100);
-    expect_reg(REG_STATUS, 32'h005, 32'h707, "link error cleared");
+    expect_reg(REG_STATUS, 32'h805, 32'hFFFF_FFFF, "link error cleared, crc_error kept");
+    reg_write(REG_STATUS, 32'h800);
+    expect_reg(REG_STATUS, 32'h005, 32'hFFFF_FFFF, "crc_error cleared, link error clear");
 
     // a limit of 0 acts as 1
     reg_write(REG_RETRY_LIMIT, 32'd0);
@@ -1206,6 +1307,7 @@
     // accesses while the core domain is in reset
     quiesce(2000);
     reg_write(REG_EB_THRESHOLD, 32'd33);
+    expect_reg(REG_STATUS, 32'h800, 32'h800, "crc_error before the core reset");
     @(negedge core_clk);
     core_rst_n = 1'b0;
     cycles(4);
@@ -1217,6 +1319,8 @@
     access_after_release(1, 1);
     repeat (4) @(posedge hclk);
     check_stored_registers("after core reset");
+    expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "RETRY_LIMIT after core reset");
+    expect_reg(REG_STATUS, 32'h0, 32'h800, "crc_error after core reset");
     wait_link_up(3000);
     traffic(50);
     cycles(500);
@@ -1287,6 +1391,16 @@
     if (!core_side && write) model.register_written(REG_EB_THRESHOLD, value);
   endtask
 
+  // One damaged flit of a class, judged before we go on
+  task automatic damage_one_flit(flit_class_t flit_class);
+    int base;
+    base = partner.retry_flits_seen;
+    partner.inject_damage = DAMAGE_CRC;
+    partner.inject_count[flit_class] = 1;
+    wait_retry_from_block(base, 2000, "damaged flit");
+    cycles(30);
+  endtask
+
   // Each reset alone in mid-traffic and during AHB accesses, and all of them together at their
   // minimum lengths from random states.
   task automatic test_resets();
@@ -1326,15 +1440,27 @@
 
     $display("bench: %0d of 6 rx resets needed the retry timer", timer_repeats);
 
-    // hresetn alone, at each cycle of a register write
+    // hresetn alone, at each cycle of a register write. crc_error is set first and must stay.
     reg_write(REG_RETRY_LIMIT, 32'd6);
-    for (int phase = 0; phase < 8; phase++) reset_during_write(0, phase);
+    damage_one_flit(FLIT_PROTOCOL);
+    expect_reg(REG_STATUS, 32'h800, 32'h800, "crc_error before the AHB resets");
+    for (int phase = 0; phase < 8; phase++) begin
+      reset_during_write(0, phase);
+      expect_reg(REG_STATUS, 32'h800, 32'h800, $sformatf("crc_error after an AHB reset at cycle %0d", phase));
+    end
     if (tl.link_down_count != restarts) error("AHB reset took the link down");
 
-    // core_rst_n alone, at each cycle of a register write, with traffic
+    // core_rst_n alone, at each cycle of a register write, with traffic. Each reset meets
+    // crc_error set and RETRY_LIMIT written, and must leave both at their reset values.
     for (int phase = 0; phase < 6; phase++) begin
       restarts = partner.init_entries;
+      if (phase > 0) damage_one_flit(FLIT_PROTOCOL);
+      expect_reg(REG_STATUS, 32'h800, 32'h800, "crc_error before a core reset");
+      expect_reg(REG_RETRY_LIMIT, 32'd6, 32'hFFFF_FFFF, "RETRY_LIMIT before a core reset");
       reset_during_write(1, phase);
+      expect_reg(REG_STATUS, 32'h0, 32'h800, $sformatf("crc_error after a core reset at cycle %0d", phase));
+      expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, $sformatf("RETRY_LIMIT after a core reset at cycle %0d", phase));
+      reg_write(REG_RETRY_LIMIT, 32'd6);
       wait_link_up(3000);
       if (partner.init_entries == restarts) error("no init exchange after a core reset");
       traffic(50);
