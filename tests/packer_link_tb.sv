// Directed bench of the packer's link_run: responses held in the packer while
// the link goes from RUN to INIT, from INIT to RUN, and while core_reset starts

module packer_link_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "directed_harness.svh"

  // Port rules, checked on every cycle. One cycle after a cycle outside RUN and
  // outside core reset, tl_rsp_ready is 1 and no flit is offered by the
  // packer. A new flit is committed only in RUN and never in a flush cycle.
  logic link_before = 1'b0;
  logic reset_before = 1'b1;
  logic full_before = 1'b0;
  bit   checking = 0;
  int   checked_cycles = 0;
  int   downs_held = 0;
  int   ups_held = 0;
  int   resets_held = 0;
  int   downs = 0;
  int   ups = 0;
  int   resets = 0;

  always @(negedge core_clk) begin
    logic full;
    logic occupied;
    full = dut.packer.buffer_count == 2'd2 && dut.pack_valid;
    occupied = dut.packer.buffer_count != 2'd0 || dut.packer.lookup_valid || dut.packer.pack_stage_valid;
    if (checking) begin
      checked_cycles++;
      if (!reset_before && link_before === 1'b0) begin
        if (tl_rsp_ready !== 1'b1) error("tl_rsp_ready low in the second cycle outside RUN or later");
        if (dut.pack_valid !== 1'b0) error("the packer offers a flit in the second cycle outside RUN or later");
      end
      if (dut.tx_new_commit === 1'b1 && (tl_link_up !== 1'b1 || dut.tx_flush !== 1'b0)) error("a new flit committed outside RUN or in a flush cycle");

      // cases
      if (!dut.core_reset && !reset_before && link_before === 1'b1 && tl_link_up === 1'b0) begin
        downs++;
        if (full_before) downs_held++;
      end
      if (!dut.core_reset && link_before === 1'b0 && tl_link_up === 1'b1) begin
        ups++;
        if (occupied) ups_held++;
      end
      if (dut.core_reset && !reset_before) begin
        resets++;
        if (full_before && link_before === 1'b1) resets_held++;
      end
    end
    link_before = tl_link_up;
    reset_before = dut.core_reset;
    full_before = full;
  end

  // Hold the transaction layer's answers, then let them go at once, so that
  // the packer backs up behind the link.
  task automatic burst(int held);
    tl.hold_answers = 1;
    cycles(held);
    tl.hold_answers = 0;
    for (int waited = 0; waited < 2000 && !(dut.packer.buffer_count == 2'd2 && dut.pack_valid); waited++) cycles(1);
    if (!(dut.packer.buffer_count == 2'd2 && dut.pack_valid)) error("the packer did not back up");
  endtask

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
    longint down_cycle;
    int init_cycles;
    int count;
    watchdog_ns = 400000.0;
    bring_up();
    checking = 1;
    partner.all_reads = 0;
    partner.read_percent = 70;
    partner.request_budget = -1;
    partner.run_delay_flits = 12;
    tl.latency_min = 100;
    tl.latency_max = 200;

    // RUN to INIT. The host restarts the link while the packer holds a full
    // port buffer and an offered flit, at a different point of the burst in
    // each round.
    for (int round = 0; round < 8; round++) begin
      cycles(300);
      burst(150);
      cycles(3 * round);
      partner.restart_request = 1;
      wait_link_down($sformatf("restart %0d", round));
      wait_link_up($sformatf("restart %0d", round));
    end

    // INIT to RUN. Answers to the reads that the restart cancelled are held
    // and let go late in INIT, so that their beats are in the packer when the
    // link comes up. The length of INIT is taken from the first round.
    init_cycles = 0;
    for (int round = 0; round < 8; round++) begin
      cycles(300);
      tl.latency_min = 300;
      tl.latency_max = 500;
      cycles(400);
      tl.hold_answers = 1;
      partner.restart_request = 1;
      wait_link_down($sformatf("init %0d", round));
      down_cycle = tl.core_cycle;
      count = init_cycles - 30 - 5 * round;
      for (int waited = 0; waited < count && tl_link_up !== 1'b1; waited++) cycles(1);
      tl.hold_answers = 0;
      wait_link_up($sformatf("init %0d", round));
      if (round == 0) init_cycles = int'(tl.core_cycle - down_cycle);
      tl.latency_min = 100;
      tl.latency_max = 200;
    end

    // core_reset while the packer holds responses, in RUN
    for (int round = 0; round < 6; round++) begin
      cycles(300);
      burst(150);
      cycles(3 * round);
      between_edges();
      core_rst_n = 1'b0;
      #(12.0 + 1.3 * round);
      between_edges();
      core_rst_n = 1'b1;
      model.registers_reset();
      wait_link_up($sformatf("core reset %0d", round));
    end

    drain("at the end");
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, "tracker count at the end");
    expect_reg(REG_STATUS, 32'h5, 32'h707, "status at the end");

    $display("bench: %0d cycles checked, %0d of %0d link falls and %0d of %0d core resets with the packer full, %0d of %0d link rises with beats in the packer, %0d slots matched",
             checked_cycles, downs_held, downs, resets_held, resets, ups_held, ups, model.slots_matched);
    if (downs_held == 0) error("the link never fell with the packer full");
    if (resets_held == 0) error("core_reset never started with the packer full in RUN");
    if (ups_held == 0) error("the link never came up with beats in the packer");
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
