// Directed bench of the 64x21 parity: replays of flits written in back-to-back
// cycles, and parity injection while a replay holds an offered flit

module packer_replay_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "directed_harness.svh"

  initial begin
    logic [7:0] next_flit;
    int base;
    int injections;
    int reads;
    bring_up();

    // Back-to-back replays. With acknowledges held the window fills while the
    // packer stacks up responses, so the first flits after the release leave in
    // consecutive cycles. The host damages the first of them and then the
    // replayed copy of the second, so the block replays both twice.
    partner.all_reads = 0;
    partner.read_percent = 50;
    partner.request_budget = -1;
    for (int round = 0; round < 4; round++) begin
      cycles(200);
      partner.frozen_ack = partner.expected;
      partner.freeze_ack = 1;
      cycles(500);
      next_flit = partner.highest_next;
      base = partner.retries_sent;
      partner.receive_inject_seq = next_flit;
      partner.receive_inject[FLIT_PROTOCOL] = 1;
      partner.freeze_ack = 0;
      wait_retry(base, "first replay");
      partner.receive_inject_replay = 1;
      partner.receive_inject_seq = next_flit + 8'd1;
      partner.receive_inject[FLIT_PROTOCOL] = 1;
      wait_retry(base + 1, "second replay");
      partner.receive_inject_replay = 0;
      partner.receive_inject_seq = -1;
      partner.receive_inject[FLIT_PROTOCOL] = 0;
      cycles(300);
      expect_reg(REG_STATUS, 32'h5, 32'h705, $sformatf("back-to-back replays, round %0d", round));
    end
    drain("back-to-back replays");
    expect_reg(REG_STATUS, 32'h5, 32'h707, "after the back-to-back replays");

    // Parity injection armed while a replay holds an offered flit. The host
    // freezes its acknowledges until the window holds 40 flits and then damages
    // one, so its retry request names the frozen number and the replay is long.
    // The CONTROL write starts a different number of replay reads into the
    // replay in each round, and lands while the replay still holds the flit.
    // The host then damages the injected flit, whose number the monitor gives,
    // so that the next replay reads the injected entry back.
    partner.request_budget = -1;
    for (int round = 0; round < 10; round++) begin
      cycles(200);
      partner.frozen_ack = partner.expected;
      partner.freeze_ack = 1;
      for (int waited = 0; waited < 2000 && 8'(partner.highest_next - partner.frozen_ack) < 8'd40; waited++) cycles(1);
      if (8'(partner.highest_next - partner.frozen_ack) < 8'd40) error($sformatf("window did not fill, round %0d", round));
      base = partner.retries_sent;
      partner.receive_inject[FLIT_PROTOCOL] = 1;
      wait_retry(base, "replay before the injection");
      partner.freeze_ack = 0;
      for (int waited = 0; waited < 400 && !dut.cases.holding; waited++) @(negedge core_clk);
      if (!dut.cases.holding) error($sformatf("no replay held an offered flit, round %0d", round));
      reads = dut.cases.reads;
      for (int waited = 0; waited < 400 && dut.cases.reads < reads + 2 * round; waited++) @(negedge core_clk);
      injections = dut.cases.injections;
      reg_write(REG_CONTROL, 32'h1);
      for (int waited = 0; waited < 400 && dut.cases.injections == injections; waited++) @(negedge core_clk);
      partner.receive_inject_seq = dut.cases.injected_seq;
      partner.receive_inject[FLIT_PROTOCOL] = 1;
      cycles(400);
      partner.receive_inject[FLIT_PROTOCOL] = 0;
      partner.receive_inject_seq = -1;
      if (dut.cases.held_injections != round + 1) error($sformatf("the injection of round %0d was not armed while a replay held the packer", round));
      expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, $sformatf("CONTROL after use, round %0d", round));
      expect_reg(REG_STATUS, 32'h205, 32'h705, $sformatf("parity error of the injected flit, round %0d", round));
      reg_write(REG_STATUS, 32'h200);
      expect_reg(REG_STATUS, 32'h005, 32'h705, $sformatf("parity error cleared, round %0d", round));
    end
    drain("injections");
    expect_reg(REG_STATUS, 32'h5, 32'h707, "at the end");

    // The cases must have happened, as the monitor inside the block saw them.
    $display("bench: %0d replay reads, %0d of entries written back to back, %0d injections, %0d armed while a replay held the packer, %0d parity errors",
             dut.cases.reads, dut.cases.back_to_back_reads, dut.cases.injections, dut.cases.held_injections, dut.cases.parity_errors);
    if (dut.cases.back_to_back_reads == 0) error("no replay read an entry written in the cycle after the one before");
    if (dut.cases.held_injections == 0) error("no injection was armed while a replay held an offered flit");
    if (dut.cases.parity_errors != dut.cases.injections) error("a parity error without an injection, or the reverse");
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule

// Counts the two cases inside the block
module packer_replay_cases (
  input logic       clock,
  input logic       rb_write,
  input logic       rb_read,
  input logic [5:0] rb_entry,
  input logic       replay_active,
  input logic       pack_valid,
  input logic       cfg_inject_parity,
  input logic       inject,
  input logic [7:0] next_seq,
  input logic       parity_error,
  output logic      holding
);
  logic [63:0] written_after_write = '0;
  logic        wrote_last = 1'b0;
  logic        held_while_armed = 1'b0;
  int          reads = 0;
  int          back_to_back_reads = 0;
  int          injections = 0;
  int          held_injections = 0;
  int          parity_errors = 0;
  logic [7:0]  injected_seq = '0;

  assign holding = replay_active && pack_valid;

  always @(posedge clock) begin
    if (rb_write) written_after_write[rb_entry] <= wrote_last;
    wrote_last <= rb_write;
    if (rb_read) begin
      reads++;
      if (written_after_write[rb_entry]) back_to_back_reads++;
    end
    if (!cfg_inject_parity) held_while_armed <= 1'b0;
    else if (replay_active && pack_valid) held_while_armed <= 1'b1;
    if (inject) begin
      injections++;
      injected_seq <= next_seq;
      if (held_while_armed) held_injections++;
    end
    if (parity_error) parity_errors++;
  end
endmodule

bind cxl_llr packer_replay_cases cases (
  .clock (core_root_clock), .rb_write (rb_write), .rb_read (rb_read), .rb_entry (rb_entry),
  .replay_active (replay_active), .pack_valid (pack_valid), .cfg_inject_parity (cfg_inject_parity),
  .inject (replay_buffer.inject), .next_seq (tx_next_seq), .parity_error (replay_parity_error),
  .holding ());
