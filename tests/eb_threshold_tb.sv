// Directed bench of long stalls of tl_req_ready under line-rate traffic, at each elastic-buffer threshold

module eb_threshold_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "tests/directed_harness.svh"

  longint cycle = 0;
  int falls = 0;
  logic link_before = 1'b0;

  always @(posedge core_clk) cycle++;

  initial begin
    forever begin
      @(negedge core_clk);
      if (tl_link_up !== 1'b1 && link_before === 1'b1) falls++;
      link_before = tl_link_up;
    end
  end

  // comma-separated decimal numbers
  function automatic void parse_list(string text, ref int values[$]);
    int value;
    bit digits;
    values.delete();
    value = 0;
    digits = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == ",") begin
        if (digits) values.push_back(value);
        value = 0;
        digits = 0;
      end else if (text[index] >= "0" && text[index] <= "9") begin
        value = value * 10 + int'(text[index] - "0");
        digits = 1;
      end
    end
  endfunction

  // One stall at one threshold. The counters are cleared first, and the
  // partner keeps sending at line rate before, during and after the stall.
  task automatic stall_case(int threshold, int length);
    string what;
    logic [31:0] value;
    logic [31:0] crc_count;
    logic [31:0] status;
    int sent_before;
    int good_before;
    int retries_before;
    int falls_before;
    int sent;
    int good;
    int retries;
    longint stall_start;
    longint stall_end;
    what = $sformatf("EB_THRESHOLD %0d, stall of %0d cycles", threshold, length);

    reg_write(REG_EB_THRESHOLD, threshold);
    reg_read(REG_EB_THRESHOLD, value);
    if (value !== 32'(threshold)) error($sformatf("%s: EB_THRESHOLD reads %0d after a write of %0d", what, value, threshold));
    reg_write(REG_CRC_ERRORS, 32'd0);
    reg_write(REG_STATUS, 32'h800);

    sent_before = partner.protocol_sent;
    good_before = tl.good_count;
    falls_before = falls;
    partner.request_budget = -1;
    cycles(300);

    retries_before = partner.retry_flits_seen;
    stall_start = cycle;
    tl.ready_low_cycles = length;
    cycles(length);
    stall_end = cycle;
    retries = partner.retry_flits_seen - retries_before;
    cycles(500);
    partner.request_budget = 0;
    drain(what);

    reg_read(REG_CRC_ERRORS, crc_count);
    reg_read(REG_STATUS, status);
    reg_read(REG_EB_THRESHOLD, value);
    sent = partner.protocol_sent - sent_before;
    good = tl.good_count - good_before;
    $display("bench: %s from cycle %0d: %0d flits, %0d retry requests in the stall, CRC_ERRORS %0d", what, stall_start, sent, retries,
             crc_count[15:0]);

    if (crc_count[15:0] != 16'd0)
      error($sformatf("%s from cycle %0d to %0d: CRC_ERRORS reads %0d with no flit damaged on the link", what, stall_start, stall_end,
                      crc_count[15:0]));
    if (status[11] !== 1'b0)
      error($sformatf("%s from cycle %0d to %0d: STATUS reads %03h, crc_error set with no flit damaged on the link", what, stall_start,
                      stall_end, status));
    if (value !== 32'(threshold)) error($sformatf("%s: EB_THRESHOLD reads %0d after the stall, %0d written", what, value, threshold));
    if (retries == 0)
      error($sformatf("%s: no retry request from the block between cycles %0d and %0d, so the stall never took the buffer past its threshold",
                      what, stall_start, stall_end));
    if (sent < 100 || good != sent || falls != falls_before)
      error($sformatf("%s: traffic from cycle %0d to %0d: %0d flits sent, %0d judged good in order, link fell %0d times", what,
                      stall_start - 300, cycle, sent, good, falls - falls_before));
  endtask

  initial begin
    string text;
    int thresholds[$];
    int stalls[$];
    watchdog_ns = 1000000.0;
    if (!$value$plusargs("thresholds=%s", text)) text = "63,62,61,60,58,48,40,20,0";
    parse_list(text, thresholds);
    if (!$value$plusargs("stalls=%s", text)) text = "300,550,900,1500";
    parse_list(text, stalls);
    if (thresholds.size() == 0 || stalls.size() == 0) error("no threshold or no stall length given");

    bring_up();
    expect_reg(REG_EB_THRESHOLD, 32'd40, 32'hFFFF_FFFF, "EB_THRESHOLD after reset");
    partner.flit_slot_limit = 3;
    partner.hole_percent = 0;
    partner.empty_flit_percent = 0;

    foreach (thresholds[number])
      foreach (stalls[index]) stall_case(thresholds[number], stalls[index]);

    $display("bench: %0d thresholds, %0d stalls each, %0d flits judged good, %0d retry requests from the block", thresholds.size(),
             stalls.size(), tl.good_count, partner.retry_flits_seen);
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
