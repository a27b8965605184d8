// Directed bench of the link's fall behind a full window: a parity injection
// armed while no flit can be committed must land on the first flit of the
// next RUN, seen at the ports only

module link_fall_inject_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "tests/directed_harness.svh"

  task automatic wait_link_down(string what);
    int waited;
    for (waited = 0; waited < 1000 && tl_link_up === 1'b1; waited++) cycles(1);
    if (waited >= 1000) error({what, ": link did not go down"});
  endtask

  task automatic wait_link_up(string what);
    int waited;
    for (waited = 0; waited < 4000 && !(tl_link_up === 1'b1 && partner.in_run); waited++) cycles(1);
    if (waited >= 4000) error({what, ": link did not come up"});
  endtask

  initial begin
    int base;
    int stalled;
    watchdog_ns = 400000.0;
    bring_up();
    partner.all_reads = 0;
    partner.read_percent = 70;
    partner.request_budget = -1;

    // The host holds its acknowledges until the window is full, so the block
    // commits nothing while responses back up behind it and the packer keeps
    // a flit on offer. The CONTROL write lands there and stays armed. The
    // host then restarts the link, each round a little later, and damages
    // flit 0 of the next RUN, whose replay must read the injected parity.
    for (int round = 0; round < 8; round++) begin
      cycles(300);
      partner.frozen_ack = partner.expected;
      partner.freeze_ack = 1;
      for (int waited = 0; waited < 4000 && 8'(partner.highest_next - partner.frozen_ack) < 8'd64; waited++) cycles(1);
      if (8'(partner.highest_next - partner.frozen_ack) < 8'd64) error($sformatf("window did not fill, round %0d", round));

      // responses offered and refused while the window is full
      stalled = 0;
      for (int waited = 0; waited < 2000 && stalled < 20; waited++) begin
        cycles(1);
        if (tl_rsp_valid === 1'b1 && tl_rsp_ready === 1'b0) stalled++;
      end
      if (stalled < 20) error($sformatf("no response waited behind the full window, round %0d", round));

      reg_write(REG_CONTROL, 32'h1);
      cycles(5 * round);
      expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, $sformatf("CONTROL armed behind the full window, round %0d", round));

      base = partner.retries_sent;
      partner.receive_inject_seq = 0;
      partner.receive_inject[FLIT_PROTOCOL] = 1;
      partner.restart_request = 1;
      partner.freeze_ack = 0;
      wait_link_down($sformatf("restart %0d", round));
      wait_link_up($sformatf("restart %0d", round));
      wait_retry(base, $sformatf("replay of flit 0, round %0d", round));
      cycles(400);
      partner.receive_inject[FLIT_PROTOCOL] = 0;
      partner.receive_inject_seq = -1;
      expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, $sformatf("CONTROL after use, round %0d", round));
      expect_reg(REG_STATUS, 32'h205, 32'h705, $sformatf("parity error of flit 0 after the restart, round %0d", round));
      reg_write(REG_STATUS, 32'h200);
      expect_reg(REG_STATUS, 32'h005, 32'h705, $sformatf("parity error cleared, round %0d", round));
    end

    drain("at the end");
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, "tracker count at the end");
    expect_reg(REG_STATUS, 32'h5, 32'h707, "status at the end");
    $display("bench: 8 restarts behind a full window, %0d retry requests, %0d slots matched", partner.retries_sent, model.slots_matched);
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
