// Directed bench of whole MemData lines taken inside INIT: the answers to the
// reads that a restart cancels are all taken before RUN, and the first lines
// of RUN answer new reads, seen at the ports only

module init_lines_tb;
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
    int count;
    int drained;
    watchdog_ns = 200000.0;
    bring_up();
    partner.all_reads = 1;
    partner.run_delay_flits = 12;
    tl.latency_min = 20;
    tl.latency_max = 40;

    // The transaction layer holds the answers of a few reads until the host
    // has restarted the link, then lets them go at once. Each line, chunks
    // and all, is taken and dropped inside INIT, so the drop count of the
    // last one must be spent there too. The reads of the next RUN must then
    // reach the host with all four chunks.
    drained = 0;
    for (int round = 0; round < 8; round++) begin
      cycles(200);
      tl.hold_answers = 1;
      count = 2 + round % 3;
      base = tl.answers.size();
      partner.request_budget = count;
      for (int waited = 0; waited < 4000 && tl.answers.size() < base + count; waited++) cycles(1);
      if (tl.answers.size() < base + count) error($sformatf("%0d of %0d reads held, round %0d", tl.answers.size() - base, count, round));
      partner.request_budget = 0;
      cycles(100);

      partner.restart_request = 1;
      wait_link_down($sformatf("restart %0d", round));
      cycles(2);
      tl.hold_answers = 0;
      for (int waited = 0; waited < 200 && tl_link_up !== 1'b1 && (tl.answers.size() > 0 || tl.out_slots.size() > 0 || tl.offered); waited++)
        cycles(1);
      if (tl_link_up !== 1'b1 && tl.answers.size() == 0 && tl.out_slots.size() == 0 && !tl.offered) drained++;
      else error($sformatf("the cancelled lines were not all taken inside INIT, round %0d", round));
      wait_link_up($sformatf("restart %0d", round));

      partner.request_budget = 4;
      cycles(600);
    end

    drain("at the end");
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, "tracker count at the end");
    expect_reg(REG_STATUS, 32'h5, 32'h707, "status at the end");
    $display("bench: %0d of 8 restarts with every cancelled line taken inside INIT, %0d slots matched", drained, model.slots_matched);
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
