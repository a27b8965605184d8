// Directed bench of the response port at the INIT to RUN boundary, at the
// ports only: response beats taken in each of the last three INIT cycles and
// the first three RUN cycles

module rsp_boundary_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "tests/directed_harness.svh"
  `include "tests/boundary_cases.svh"

  // Reads that the transaction layer holds, for the cancelled entries of the
  // next INIT. The host restart cancels them all.
  task automatic stock_reads(int count);
    int base;
    int waited;
    base = tl.answers.size();
    partner.request_budget = count;
    for (waited = 0; waited < 4000 && tl.answers.size() < base + count; waited++) cycles(1);
    if (tl.answers.size() < base + count) error($sformatf("%0d of %0d reads reached the transaction layer", tl.answers.size() - base, count));
    partner.request_budget = 0;
    cycles(200);
  endtask

  // How each item is checked, all at the ports:
  //   the fate of each beat    the transaction layer hands every beat taken to the model with
  //                            tl_link_up of the cycle it was taken in, and the partner hands
  //                            it every slot of every flit that the host accepts; a slot the
  //                            model drops that reaches the lanes is reported with its cycle
  //   tl_rsp_ready             1 in every cycle after a cycle outside RUN
  //   tracker entries freed    TRACKER_COUNT equal to the model's live reads after each round
  //   protocol-error bit       STATUS[10] set exactly when a MemData named a missing entry,
  //                            then cleared
  // A valid, accepted entry cannot meet this boundary, since entry into INIT cancels every
  // live entry and no read is presented before RUN. The sweep takes it at RUN to INIT.
  initial begin
    int rounds;
    int kind;
    int phase;
    int init_length;
    longint fall;
    watchdog_ns = 150000.0;
    bring_up();
    partner.all_reads = 1;
    tl.hold_answers = 1;
    wanted[PASS] = 1;
    wanted[CANCELLED] = 1;
    wanted[MISSING] = 1;
    init_length = -1;

    // A stream of pass-through beats first, one every cycle, then MemData
    // lines whose headers come every third beat, at each phase in turn. The
    // length of INIT from the link's fall places the phase, and rounds go on
    // while a case is missing.
    rounds = 0;
    while (rounds < 7 || (!all_covered() && rounds < 18)) begin
      if (rounds == 0) kind = PASS;
      else if (rounds < 7) kind = rounds < 4 ? CANCELLED : MISSING;
      else kind = cases_missing(CANCELLED) >= cases_missing(MISSING) ? CANCELLED : MISSING;
      phase = rounds < 7 ? (rounds - 1) % 3 : phase_missing(kind);
      if (kind == CANCELLED && held_count(CANCELLED) < 6) stock_reads(6);
      cycles(50);

      partner.restart_request = 1;
      for (int waited = 0; waited < 1000 && tl_link_up === 1'b1; waited++) cycles(1);
      if (tl_link_up === 1'b1) error($sformatf("round %0d: the host restart did not take the link down", rounds));
      fall = cycle;
      predicted = init_length > 0 ? fall + init_length : -1;
      cycles(2);
      start_round(TO_RUN, kind, phase);
      finish_round($sformatf("round %0d", rounds), 4000);
      if (boundary >= 0) begin
        $display("bench: round %0d, %s, INIT of %0d cycles, predicted %0d", rounds, kind_names[kind], int'(boundary - fall), init_length);
        init_length = int'(boundary - fall);
      end
      check_round($sformatf("round %0d", rounds));
      rounds++;
    end

    tl.hold_answers = 0;
    drain("at the end");
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFF, "tracker count at the end");
    expect_reg(REG_STATUS, 32'h5, 32'h707, "status at the end");

    report_cases("INIT to RUN");
    $display("bench: %0d rounds, %0d cycles with tl_rsp_ready checked, %0d slots matched at the host, %0d dropped slots at the host",
             rounds, ready_cycles_checked, model.slots_matched, dropped_seen);
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
