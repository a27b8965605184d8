// Directed bench of the alignment hunt against malformed flits with a good CRC, at the ports only

module align_malformed_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "tests/directed_harness.svh"

  // numbers of the exchange whose flagged init flit has a false boundary
  localparam logic [7:0] BLOCK_NUMBER = 8'd134;
  localparam logic [7:0] PARTNER_NUMBER = 8'd161;

  // Link up after rx_rst_n rises: three rx edges out of reset, 12 core cycles
  // from the pins to a verdict, 17 trials of at most three flit times each
  // (a whole hunt takes about 40 ns), two flits to lock and one to confirm,
  // and about 8 core cycles for our echo to start. That is 136 ns at
  // 1.125 GHz, and we allow 150 ns at both grades.
  localparam real HUNT_LIMIT_NS = 150.0;

  // cycles over which CRC_ERRORS must stay still once the hunt is over
  localparam int QUIET_CYCLES = 300;

  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  // verdicts at the port
  typedef struct {
    longint cycle;
    logic [7:0] seq;
    bit good;
  } verdict_t;

  verdict_t verdicts[$];
  int good_verdicts = 0;
  int link_falls = 0;
  longint last_fall = -1;
  logic link_before = 1'b0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && tl_verdict_valid === 1'b1) begin
      verdicts.push_back('{cycle, tl_verdict_seq, tl_verdict_good === 1'b1});
      if (tl_verdict_good === 1'b1) good_verdicts++;
    end
    if (link_before === 1'b1 && tl_link_up !== 1'b1) begin
      link_falls++;
      last_fall = cycle;
    end
    link_before = tl_link_up;
  end

  // Host flits at the pins. Byte 0 of the partner's stream is the first byte
  // of its first valid beat, so rx_beats places every beat in its flit.
  byte unsigned rx_bytes[$];
  longint rx_beats = 0;
  flit_t copy_flit;
  int copies = 0;
  int other_flits = 0;
  int broken_flits = 0;
  int broken_run = 0;

  // flit E of case B, by number, and the failures just before its first copy
  bit watch_seq = 0;
  logic [7:0] watched_seq = 0;
  longint seq_arrivals[$];
  int run_before_seq = -1;

  always @(posedge rx_clk) begin
    if (rx_valid === 1'b1) begin
      beat_t beat;
      beat = lanes_to_beat(rx_lanes);
      rx_beats++;
      for (int j = 0; j < 32; j++) rx_bytes.push_back(beat[8 * j +: 8]);
      while (rx_bytes.size() >= 68) begin
        flit_t flit;
        bit broken;
        for (int index = 0; index < 68; index++) flit[8 * index +: 8] = rx_bytes.pop_front();
        broken = !crc_good(flit) || malformed_alone(flit);
        if (flit === copy_flit) copies++;
        else other_flits++;
        if (broken) broken_flits++;
        if (watch_seq && !broken && classify(flit) == FLIT_PROTOCOL && flit_seq(flit) == watched_seq) begin
          if (seq_arrivals.size() == 0) run_before_seq = broken_run;
          seq_arrivals.push_back(cycle);
        end
        broken_run = broken ? broken_run + 1 : 0;
      end
    end
  end

  // Releases rx_rst_n between rx edges so that, counting the two edges of the
  // synchronizer, the first beat taken starts offset bytes into a flit.
  task automatic release_rx_at(int offset);
    do begin
      @(posedge rx_clk);
      #0.3;
    end while ((32 * (rx_beats + 2)) % 68 != offset);
    rx_rst_n = 1'b1;
  endtask

  task automatic hold_rx();
    @(posedge rx_clk);
    #0.3;
    rx_rst_n = 1'b0;
    repeat (6) @(posedge rx_clk);
  endtask

  // offset of the cut that passes the CRC in a stream of copies, or 0
  function automatic int false_offset(flit_t flit);
    flit_t cut;
    for (int offset = 4; offset < 68; offset += 4) begin
      for (int index = 0; index < 68; index++) cut[8 * index +: 8] = flit[8 * ((index + offset) % 68) +: 8];
      if (crc_good(cut)) return offset;
    end
    return 0;
  endfunction

  // whether a hunt from this offset, moving 4 bytes a failure, meets the
  // false boundary before the true one
  function automatic bit false_first(int offset, int false_at);
    return offset != 0 && offset <= false_at;
  endfunction

  function automatic string pick(bit choice, string chosen, string other);
    return choice ? chosen : other;
  endfunction

  function automatic int limit_cycles();
    return int'(HUNT_LIMIT_NS / core_period) + 1;
  endfunction

  // Clocks and resets as in bring_up, with the exchange numbers of the case
  // and rx_rst_n left low when asked.
  task automatic power_up(logic [7:0] partner_number, bit release_rx);
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
    model = new();
    partner.model = model;
    partner.period_ps = int'(core_period * 1000.0);
    partner.first_exchange(partner_number);
    tl.model = model;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = !core_clk;
      end
      forever begin
        #0.5;
        rx_clk = !rx_clk;
      end
      begin
        #1.3;
        forever begin
          #2.0;
          hclk = !hclk;
        end
      end
      begin
        #(watchdog_ns);
        error("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    partner.send_enable = 1;
    #30.0;
    between_edges();
    if (release_rx) rx_rst_n = 1'b1;
    hresetn = 1'b1;
    #20.0;
    between_edges();
    core_rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    reg_write(REG_TX_CADENCE, {16'd0, model.phy_cadence(partner.period_ps)});
    partner.reset_grace = 2;
    tl.reset_grace = 2;
  endtask

  task automatic traffic(int count, string what);
    int waited;
    partner.request_budget = count;
    for (waited = 0; waited < 5000 && partner.request_budget != 0; waited++) cycles(1);
    if (partner.request_budget != 0) error($sformatf("%s: %0d of %0d transactions sent", what, count - partner.request_budget, count));
    drain(what);
  endtask

  task automatic finish();
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // CRC_ERRORS and crc_error cleared, then read again after a quiet spell in
  // which every flit at the pins was whole. More than eight counted flits in
  // a row while aligned means that the eighth failure did not restart the hunt.
  task automatic check_quiet(string what, longint released, int offset);
    logic [31:0] count;
    logic [31:0] status;
    longint start;
    int broken_before;
    reg_write(REG_CRC_ERRORS, 32'd0);
    reg_write(REG_STATUS, 32'h800);
    start = cycle;
    broken_before = broken_flits;
    cycles(QUIET_CYCLES);
    reg_read(REG_CRC_ERRORS, count);
    reg_read(REG_STATUS, status);
    if (broken_flits != broken_before) begin
      error($sformatf("%s: %0d broken flits at the pins in cycles %0d to %0d", what, broken_flits - broken_before, start, cycle));
      return;
    end
    if (count > 32'd8 && status[2])
      error($sformatf("no new hunt: CRC_ERRORS rose by %0d in cycles %0d to %0d while aligned, every flit at the pins whole (%s, rx_rst_n rose in cycle %0d, first beat at offset %0d)",
                      count, start, cycle, what, released, offset));
    else if (count != 32'd0)
      error($sformatf("%s: CRC_ERRORS rose by %0d in cycles %0d to %0d, every flit at the pins whole", what, count, start, cycle));
    if (status[11] || !status[2]) error($sformatf("%s: STATUS %h in cycle %0d, aligned and no crc_error expected", what, status, cycle));
  endtask

  // hunts over the partner's flagged init repeats

  task automatic run_hunt();
    string start;
    int offset;
    int steps;
    int false_at;
    int base;
    int waited;
    longint released;
    logic [31:0] status;

    if (!$value$plusargs("start=%s", start)) start = "power";
    if (!$value$plusargs("offset=%d", offset)) offset = 4;
    if (!$value$plusargs("sweep=%d", steps)) steps = 17;
    if (offset % 4 != 0 || offset < 0 || offset >= 68) begin
      error($sformatf("offset %0d is not a 4-byte position in a flit", offset));
      return;
    end
    copy_flit = control_flit(KIND_INIT, PARTNER_NUMBER, BLOCK_NUMBER, 1'b1);
    false_at = false_offset(copy_flit);
    if (false_at == 0) begin
      error($sformatf("the init flit %0d/%0d passes the CRC at no false boundary", PARTNER_NUMBER, BLOCK_NUMBER));
      return;
    end

    // The exchange number has no reset, and entering INIT advances it. We set
    // it at time 0 so that the exchange under test, after power-up or after
    // one more core reset, uses BLOCK_NUMBER.
    if (start == "power") begin
      force dut.seq_controller.exchange_number = BLOCK_NUMBER - 8'd1;
      release dut.seq_controller.exchange_number;
      power_up(PARTNER_NUMBER, 0);
    end else if (start == "core") begin
      force dut.seq_controller.exchange_number = BLOCK_NUMBER - 8'd2;
      release dut.seq_controller.exchange_number;
      power_up(PARTNER_NUMBER - 8'd1, 1);
      for (waited = 0; waited < 3000 && !(tl_link_up === 1'b1 && partner.in_run); waited++) cycles(1);
      if (!(tl_link_up === 1'b1 && partner.in_run)) error($sformatf("link did not come up before the core reset, cycle %0d", cycle));
      traffic(20, "before the core reset");

      // The partner sees our new number in RUN and answers with its own next
      // one and the flag set at once.
      between_edges();
      rx_rst_n = 1'b0;
      core_rst_n = 1'b0;
      #20.0;
      between_edges();
      core_rst_n = 1'b1;
      model.registers_reset();
    end else begin
      error($sformatf("start %s is neither power nor core", start));
      return;
    end

    // The partner keeps repeating its flagged init until we let it enter RUN.
    // Once we run, it would enter RUN on our first idle or retry request, so
    // those are lost on its side until the hunts are over.
    partner.run_delay_flits = 1000000;
    partner.receive_inject[FLIT_IDLE] = 1000000;
    partner.receive_inject[FLIT_RETRY] = 1000000;
    for (waited = 0; waited < 2000 && copies < 4; waited++) cycles(1);
    if (copies < 4) begin
      error($sformatf("the partner's flagged init %0d/%0d not at the pins by cycle %0d, exchange numbers %0d/%0d",
                      PARTNER_NUMBER, BLOCK_NUMBER, cycle, partner.exchange, partner.block_exchange));
      return;
    end

    // first hunt, in INIT
    link_falls = 0;
    base = other_flits;
    release_rx_at(offset);
    released = cycle;
    $display("bench: %s, rx_rst_n rose in cycle %0d, first beat at offset %0d, false boundary at %0d met %s",
             start, released, offset, false_at, pick(false_first(offset, false_at), "first", "second"));
    for (waited = 0; waited < limit_cycles() && tl_link_up !== 1'b1; waited++) cycles(1);
    if (other_flits != base)
      error($sformatf("%0d flits other than the partner's flagged init at the pins in cycles %0d to %0d", other_flits - base, released, cycle));
    if (tl_link_up !== 1'b1) begin
      error($sformatf("link not up %0d cycles after rx_rst_n rose in cycle %0d (%s, first beat at offset %0d)", waited, released, start, offset));
      check_quiet("INIT", released, offset);
      return;
    end
    $display("bench: link up %0d cycles after rx_rst_n rose, %0d allowed", waited, limit_cycles());
    expect_reg(REG_STATUS, 32'h5, 32'h5, $sformatf("status after the first hunt, cycle %0d", cycle));
    check_quiet("RUN after the first hunt", released, offset);

    // Further hunts over the same repeats, one from each offset. The timer is
    // held off because the partner, still in INIT, never answers our retry
    // requests.
    reg_write(REG_RETRY_TIMEOUT, 32'hFFFF);
    for (int step = 0; step < steps; step++) begin
      int next;
      next = (offset + 4 * (step + 1)) % 68;
      hold_rx();
      base = other_flits;
      release_rx_at(next);
      released = cycle;
      cycles(limit_cycles());
      if (other_flits != base)
        error($sformatf("%0d flits other than the partner's flagged init at the pins in cycles %0d to %0d", other_flits - base, released, cycle));
      reg_read(REG_STATUS, status);
      if (!status[2]) error($sformatf("not aligned %0d cycles after rx_rst_n rose in cycle %0d (first beat at offset %0d): STATUS %h",
                                      limit_cycles(), released, next, status));
      check_quiet($sformatf("hunt from offset %0d", next), released, next);
      if (link_falls != 0) error($sformatf("the link fell %0d times around the rx reset of cycle %0d, last in cycle %0d", link_falls, released, last_fall));
      link_falls = 0;
    end

    // the partner enters RUN and traffic runs
    reg_write(REG_RETRY_TIMEOUT, 32'd512);
    partner.receive_inject[FLIT_IDLE] = 0;
    partner.receive_inject[FLIT_RETRY] = 0;
    partner.run_countdown = 0;
    base = good_verdicts;
    waited = int'(cycle);
    traffic(60, "traffic after the hunts");
    if (good_verdicts - base < 20)
      error($sformatf("%0d good verdicts in cycles %0d to %0d after the hunts, at least 20 expected", good_verdicts - base, waited, cycle));
    expect_reg(REG_STATUS, 32'h5, 32'hF07, $sformatf("status at the end, cycle %0d", cycle));
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFF, $sformatf("tracker count at the end, cycle %0d", cycle));
    if (link_falls != 0) error($sformatf("the link fell %0d times, last in cycle %0d", link_falls, last_fall));
    $display("bench: %0d hunts over the init flit %0d/%0d, %0d good verdicts after them, %0d slots matched",
             steps + 1, PARTNER_NUMBER, BLOCK_NUMBER, good_verdicts - base, model.slots_matched);
  endtask

  // failures in a row while locked, then flit E

  typedef struct {
    bit presented;
    int counted;
  } outcome_t;

  function automatic flit_t failing_flit(bit malformed);
    flit_t flit;
    if (malformed) return control_flit(2'd3, partner.wire_next, partner.ack_to_send(), 1'b0);
    flit = control_flit(KIND_IDLE, partner.wire_next, partner.ack_to_send(), 1'b0);
    flit[528] = !flit[528];
    return flit;
  endfunction

  function automatic bit accepted(logic [7:0] seq);
    foreach (verdicts[index]) if (verdicts[index].seq == seq && verdicts[index].good) return 1;
    return 0;
  endfunction

  task automatic failure_round(bit malformed, int count, int round, output outcome_t outcome);
    string what;
    string failures;
    logic [31:0] base;
    logic [31:0] count_after;
    logic [7:0] seq;
    int first_verdict;
    int waited;
    failures = pick(malformed, "malformed flits", "idle flits with a bad CRC");
    what = $sformatf("round %0d, %0d %s", round, count, failures);
    outcome = '{0, 0};
    cycles(40 + 13 * round);
    reg_read(REG_CRC_ERRORS, base);
    seq = partner.next_seq;
    watched_seq = seq;
    seq_arrivals.delete();
    run_before_seq = -1;
    watch_seq = 1;
    verdicts.delete();

    // The partner loses our first retry request, so that only the retry timer
    // brings a second copy of E, long after the first.
    partner.ignore_retry = 1;
    @(posedge rx_clk);
    #0.2;
    for (int index = 0; index < count; index++) partner.push_flit(failing_flit(malformed), malformed ? FLIT_MALFORMED : FLIT_IDLE, 0, 1, 0);
    partner.planned.push_back(3);
    partner.request_budget = 3;

    for (waited = 0; waited < 2000 && seq_arrivals.size() == 0; waited++) cycles(1);
    if (seq_arrivals.size() == 0) begin
      error($sformatf("%s: flit %0d not at the pins by cycle %0d", what, seq, cycle));
      return;
    end
    if (run_before_seq != count)
      error($sformatf("%s: %0d failing flits in a row before flit %0d at the pins in cycle %0d", what, run_before_seq, seq, seq_arrivals[0]));
    cycles(100);
    partner.ignore_retry = 0;

    for (waited = 0; waited < 3000 && !accepted(seq); waited++) cycles(1);
    first_verdict = -1;
    foreach (verdicts[index]) if (verdicts[index].seq == seq && first_verdict < 0) first_verdict = index;

    // The first copy was presented if E had a verdict before a second copy arrived.
    if (first_verdict >= 0 && (seq_arrivals.size() < 2 || verdicts[first_verdict].cycle < seq_arrivals[1])) outcome.presented = 1;
    if (count > 8 && outcome.presented)
      error($sformatf("no new hunt: flit E (%0d) at the pins in cycle %0d, after %0d %s, got a %s verdict in cycle %0d",
                      seq, seq_arrivals[0], count, failures,
                      pick(verdicts[first_verdict].good, "good", "bad"), verdicts[first_verdict].cycle));
    if (count <= 8 && !(outcome.presented && verdicts[first_verdict].good))
      error($sformatf("%s: flit E (%0d) at the pins in cycle %0d not accepted from its first copy", what, seq, seq_arrivals[0]));
    if (!accepted(seq)) error($sformatf("%s: flit E (%0d) at the pins in cycle %0d not accepted by cycle %0d", what, seq, seq_arrivals[0], cycle));
    watch_seq = 0;

    drain(what);
    reg_read(REG_CRC_ERRORS, count_after);
    outcome.counted = int'(count_after - base);
    if (count <= 8 && outcome.counted != count)
      error($sformatf("%s: CRC_ERRORS rose by %0d by cycle %0d, %0d expected", what, outcome.counted, cycle, count));
    if (count > 8 && (outcome.counted < 8 || outcome.counted > 9))
      error($sformatf("%s: CRC_ERRORS rose by %0d by cycle %0d, 8 expected, or 9 when the last was judged before the hunt began",
                      what, outcome.counted, cycle));
    if (link_falls != 0) error($sformatf("%s: the link fell in cycle %0d", what, last_fall));
    link_falls = 0;
    $display("bench: %s, flit %0d %s, CRC_ERRORS +%0d, %0d copies at the pins", what, seq,
             pick(outcome.presented, "presented at once", "lost to the hunt"), outcome.counted, seq_arrivals.size());
  endtask

  task automatic run_locked();
    outcome_t bad_crc;
    outcome_t malformed;
    outcome_t control;
    int round;
    string nine;
    if (!$value$plusargs("nine=%s", nine)) nine = "both";
    bring_up();
    link_falls = 0;
    traffic(20, "before the rounds");
    round = 0;
    for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
      failure_round(0, 9, round++, bad_crc);
      if (nine != "crc") begin
        failure_round(1, 9, round++, malformed);
        if (malformed.presented != bad_crc.presented)
          error($sformatf("flit E %s after nine malformed flits and %s after nine idle flits with a bad CRC, cycle %0d",
                          pick(malformed.presented, "presented", "lost"), pick(bad_crc.presented, "presented", "lost"), cycle));
      end
      failure_round(1, 7, round++, control);
      failure_round(0, 7, round++, control);
    end
    expect_reg(REG_STATUS, 32'h805, 32'hF07, $sformatf("status at the end, cycle %0d", cycle));
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFF, $sformatf("tracker count at the end, cycle %0d", cycle));
    $display("bench: %0d rounds, %0d slots matched", round, model.slots_matched);
  endtask

  initial begin
    string name;
    watchdog_ns = 150000.0;
    if (!$value$plusargs("case=%s", name)) name = "hunt";
    if (name == "hunt") run_hunt();
    else if (name == "locked") run_locked();
    else error($sformatf("case %s is neither hunt nor locked", name));
    finish();
  end

endmodule
