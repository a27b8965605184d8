// Directed bench of every port that depends on the link state, at each change
// of state, at the ports only. +change= picks the change: to_run_echo,
// to_run_arrival, to_init, reset_start or reset_end. +part=link places the
// host's damaged flits, retry requests and acks, and reads on tl_req, at
// the change instead of response beats.

module link_sweep_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "tests/directed_harness.svh"
  `include "tests/boundary_cases.svh"
  `include "tests/link_events.svh"

  // How each item is checked, all at the ports:
  //   tl_rsp, tl_rsp_ready     as in rsp_boundary_tb: beats fed in the three cycles on each
  //                            side of the change, the model told of each take with tl_link_up
  //                            of its cycle, host slots from the partner, dropped slots watched
  //                            on the lanes, tl_rsp_ready 1 after a cycle outside RUN
  //   tl_req, tl_verdict       host traffic runs through the change; the transaction layer
  //                            checks the valid/ready rule, verdict order and every good flit's
  //                            beats; no request beat may start to be offered outside RUN
  //   tracker                  TRACKER_COUNT equal to the model's live reads after each round,
  //                            with reads presented up to the change
  //   protocol-error bit       STATUS[10] set exactly when a MemData named a missing entry
  //   acks, retry, replay      the host damages flits both ways around the change; the partner
  //                            checks every ack, retry request and replayed flit
  //   tl_link_up               the partner checks that RUN follows an echo of our exchange;
  //                            the way RUN was entered is taken from the lanes
  //   core reset               tl_req_valid, tl_verdict_valid, tl_rsp_ready, tl_link_up and
  //                            tx_valid low in every cycle in which core_rst_n is low
  // Events at the other ports are counted by position and printed.

  localparam int EVENTS = 7;
  string event_names[EVENTS] = '{"request beat taken", "request beat waiting", "good verdict", "bad verdict",
                                 "retry request sent", "protocol flit sent", "host retry request"};
  int event_count[EVENTS][2 * SPAN];
  int event_total[EVENTS];

  typedef struct {
    longint cycle;
    int number;
  } port_event_t;

  port_event_t port_events[$];

  function automatic void note_event(int number);
    port_event_t item;
    item.cycle = cycle;
    item.number = number;
    port_events.push_back(item);
  endfunction

  // request side and reset rules, at the same point of each cycle as the
  // response monitor
  logic request_before = 1'b0;
  int host_retries_before = 0;
  int reset_cycles_checked = 0;
  bit powered = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      if (pin_at_edge === 1'b1) powered = 1;

      // from the first assertion after power-on, whose flops start unknown
      if (pin_at_edge !== 1'b1 && powered) begin
        reset_cycles_checked++;
        if (tl_req_valid !== 1'b0 || tl_verdict_valid !== 1'b0 || tl_rsp_ready !== 1'b0 || tl_link_up !== 1'b0 || tx_valid !== 1'b0)
          error($sformatf("cycle %0d in core reset: tl_req_valid %b, tl_verdict_valid %b, tl_rsp_ready %b, tl_link_up %b, tx_valid %b",
                          cycle, tl_req_valid, tl_verdict_valid, tl_rsp_ready, tl_link_up, tx_valid));
      end else if (pin_at_edge === 1'b1 && core_rst_n === 1'b1) begin
        if (tl_req_valid === 1'b1 && request_before !== 1'b1 && tl_link_up !== 1'b1)
          error($sformatf("request beat of flit %0d first offered in cycle %0d, outside RUN", tl_req_seq, cycle));
        if (tl_req_valid === 1'b1) note_event(tl_req_ready === 1'b1 ? 0 : 1);
        if (tl_verdict_valid === 1'b1) note_event(tl_verdict_good === 1'b1 ? 2 : 3);
      end
      if (partner.retries_sent != host_retries_before) note_event(6);
      host_retries_before = partner.retries_sent;
      request_before = core_rst_n === 1'b1 ? tl_req_valid : 1'b0;
    end
  end

  // Block flits as they leave. A flit starts in the cycle of the beat that
  // carries its first byte.
  longint tx_bytes = 0;
  longint last_block_start = -1;
  longint block_start_before = -1;

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      if (core_rst_n !== 1'b1) tx_bytes = 0;
      else if (tx_valid === 1'b1) begin
        for (int j = 0; j < 32; j++) if ((tx_bytes + j) % 68 == 0) begin
          last_block_start = cycle;
          if (boundary < 0 || cycle <= boundary) block_start_before = cycle;
        end
        tx_bytes += 32;
      end
    end
  end

  // The block's flits by kind, from the lanes, for the event counts
  byte unsigned sweep_bytes[$];

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      if (core_rst_n !== 1'b1) sweep_bytes.delete();
      else if (tx_valid === 1'b1) begin
        beat_t beat;
        beat = lanes_to_beat(tx_lanes);
        for (int j = 0; j < 32; j++) sweep_bytes.push_back(beat[8 * j +: 8]);
        while (sweep_bytes.size() >= 68) begin
          flit_t flit;
          for (int index = 0; index < 68; index++) flit[8 * index +: 8] = sweep_bytes.pop_front();
          if (crc_good(flit) && classify(flit) == FLIT_RETRY) note_event(4);
          if (crc_good(flit) && classify(flit) == FLIT_PROTOCOL) note_event(5);
        end
      end
    end
  end

  // Host flits as they reach the block, by kind and the core cycle of their
  // last beat, to tell how RUN was entered.
  byte unsigned rx_bytes[$];
  longint first_host_run_flit = -1;
  longint first_host_init = -1;
  int init_delay = -1;

  always @(posedge rx_clk) begin
    if (rx_valid === 1'b1) begin
      beat_t beat;
      beat = lanes_to_beat(rx_lanes);
      for (int j = 0; j < 32; j++) rx_bytes.push_back(beat[8 * j +: 8]);
      while (rx_bytes.size() >= 68) begin
        flit_t flit;
        for (int index = 0; index < 68; index++) flit[8 * index +: 8] = rx_bytes.pop_front();
        log_host_flit(flit);
        if (crc_good(flit) && (classify(flit) == FLIT_IDLE || classify(flit) == FLIT_PROTOCOL) && first_host_run_flit < 0)
          first_host_run_flit = cycle;

        // The host's new exchange places the fall of the link, from the
        // delay seen in the round before.
        if (crc_good(flit) && classify(flit) == FLIT_INIT && armed && change == TO_INIT && first_host_init < 0) begin
          first_host_init = cycle;
          if (init_delay > 0) predicted = cycle + init_delay;
        end
      end
    end
  end

  function automatic void count_events();
    foreach (port_events[number]) begin
      int position;
      position = int'(port_events[number].cycle - boundary);
      if (position < -SPAN || position >= SPAN) continue;
      event_count[port_events[number].number][position + SPAN]++;
      event_total[port_events[number].number]++;
    end
    port_events.delete();
  endfunction

  function automatic void report_events(string what);
    string line;
    for (int number = 0; number < EVENTS; number++) begin
      line = "";
      for (int position = 0; position < 2 * SPAN; position++) line = {line, $sformatf(" %0d", event_count[number][position])};
      $display("bench: %s, %s at positions -%0d to %0d:%s", what, event_names[number], SPAN, SPAN - 1, line);
    end
  endfunction

  // traffic

  task automatic stock_reads(int count);
    int base;
    int waited;
    base = tl.answers.size();
    partner.all_reads = 1;
    partner.request_budget = count;
    for (waited = 0; waited < 4000 && tl.answers.size() < base + count; waited++) cycles(1);
    if (tl.answers.size() < base + count) error($sformatf("%0d of %0d reads reached the transaction layer", tl.answers.size() - base, count));
    partner.request_budget = 0;
    partner.all_reads = 0;
    cycles(200);
  endtask

  // Cancelled reads beyond a few are answered, so that the tracker never
  // fills over many rounds.
  task automatic trim_cancelled(int keep);
    while (held_count(CANCELLED) > keep) tl.answer_entry(tl.answers[held_read(CANCELLED)].index);
    for (int waited = 0; waited < 400 && (tl.out_slots.size() != 0 || tl.offered); waited++) cycles(1);
    cycles(20);
  endtask

  // Host traffic through the change, with a flit damaged each way
  task automatic traffic_on(bit damage);
    partner.read_percent = 10;
    partner.other_percent = 30;
    partner.request_budget = -1;
    if (damage) begin
      partner.inject_count[FLIT_PROTOCOL] = 1;
      partner.receive_inject[FLIT_PROTOCOL] = 1;
    end
  endtask

  task automatic traffic_off();
    partner.request_budget = 0;
    partner.inject_count[FLIT_PROTOCOL] = 0;
    partner.receive_inject[FLIT_PROTOCOL] = 0;
  endtask

  task automatic wait_link(logic value, int limit, string what);
    int waited;
    for (waited = 0; waited < limit && !(tl_link_up === value && (value === 1'b0 || partner.in_run)); waited++) cycles(1);
    if (waited >= limit) error($sformatf("%s: link did not go %s", what, value ? "up" : "down"));
  endtask

  task automatic settle(string what);
    traffic_off();
    cycles(300);
    for (int waited = 0; waited < 4000 && (tl_req_valid === 1'b1 || partner.discarding || partner.replaying || partner.oldest != partner.next_seq); waited++) cycles(1);
    check_round(what);
  endtask

  // Kind and phase of a round: pass-through first, then each MemData kind
  // at each phase, then whatever is still missing.
  function automatic void round_plan(int round, output int kind, output int phase);
    int kinds[$];
    for (int number = CANCELLED; number < KINDS; number++) if (wanted[number]) kinds.push_back(number);
    if (round == 0) begin
      kind = PASS;
      phase = 0;
    end else if (round <= 3 * kinds.size()) begin
      kind = kinds[(round - 1) / 3];
      phase = (round - 1) % 3;
    end else begin
      kind = kinds[0];
      foreach (kinds[number]) if (cases_missing(kinds[number]) > cases_missing(kind)) kind = kinds[number];
      phase = phase_missing(kind);
    end
  endfunction

  function automatic bit more_rounds(int round, int first, int limit);
    return round < first || (!all_covered() && round < limit);
  endfunction

  // INIT to RUN, after a host restart. By echo, the host stays in INIT for
  // twelve more flits after it is confirmed, so only our own echo can bring
  // the link up. By arrival, our transmitter runs at one beat in 24 cycles,
  // so the host's idle arrives while our next echo is still far off.
  task automatic sweep_to_run(bit by_echo);
    int round;
    int kind;
    int phase;
    int init_length;
    int echo_rounds;
    int arrival_rounds;
    longint fall;
    logic [15:0] cadence;
    string what;
    what = by_echo ? "INIT to RUN by echo" : "INIT to RUN by arrival";
    wanted[PASS] = 1;
    wanted[CANCELLED] = 1;
    wanted[MISSING] = 1;
    partner.run_delay_flits = by_echo ? 12 : 0;
    cadence = model.phy_cadence(partner.period_ps);
    init_length = -1;
    echo_rounds = 0;
    arrival_rounds = 0;
    for (round = 0; more_rounds(round, 10, 60); round++) begin
      round_plan(round, kind, phase);
      if (held_count(CANCELLED) < 6) stock_reads(6);
      traffic_on(round % 2);
      cycles(150);
      if (!by_echo) reg_write(REG_TX_CADENCE, 32'h0000_1801);
      partner.restart_request = 1;
      wait_link(1'b0, 2000, what);
      fall = cycle;
      traffic_off();
      predicted = init_length > 0 ? fall + init_length : -1;
      first_host_run_flit = -1;
      start_round(TO_RUN, kind, phase);
      finish_round($sformatf("%s, round %0d", what, round), 6000);
      count_events();
      if (boundary >= 0) begin
        judge_way(by_echo, round, fall, echo_rounds, arrival_rounds);
        init_length = int'(boundary - fall);
      end
      if (!by_echo) reg_write(REG_TX_CADENCE, {16'd0, cadence});
      wait_link(1'b1, 4000, what);
      settle($sformatf("%s, round %0d", what, round));
    end
    $display("bench: %s, %0d rounds, %0d by our echo, %0d by the host's flit", what, round, echo_rounds, arrival_rounds);
    if (by_echo ? echo_rounds != round : arrival_rounds != round) error($sformatf("%s: RUN was not always entered that way", what));
    report_cases(what);
    report_events(what);
  endtask

  // By echo, no idle or protocol flit of the host's new RUN reached us before
  // the boundary; by arrival one did, and no flit of ours started in the
  // cycles before it.
  function automatic void judge_way(bit by_echo, int round, longint fall, inout int echo_rounds, inout int arrival_rounds);
    bit arrived;
    arrived = first_host_run_flit >= 0 && first_host_run_flit < boundary;
    $display("bench: round %0d, INIT of %0d cycles, first idle or protocol flit of the host in at position %0d, our last flit start before it at %0d",
             round, int'(boundary - fall), first_host_run_flit >= 0 ? int'(first_host_run_flit - boundary) : 0, int'(block_start_before - boundary));
    if (!arrived) echo_rounds++;
    else if (boundary - block_start_before > 4) arrival_rounds++;
  endfunction

  // RUN to INIT by a new exchange from the host, with traffic and damaged
  // flits on the way through the change.
  task automatic sweep_to_init();
    int round;
    int kind;
    int phase;
    string what;
    what = "RUN to INIT";
    wanted[PASS] = 1;
    wanted[CANCELLED] = 1;
    wanted[MISSING] = 1;
    wanted[ACCEPTED] = 1;
    need_last[ACCEPTED] = 0;
    stock_reads(6);
    partner.restart_request = 1;
    wait_link(1'b0, 2000, what);
    wait_link(1'b1, 4000, what);
    for (round = 0; more_rounds(round, 13, 80); round++) begin
      round_plan(round, kind, phase);
      trim_cancelled(8);
      if (held_count(ACCEPTED) < 4) stock_reads(4);
      traffic_on(round % 2);
      cycles(100 + 7 * round);
      predicted = -1;
      first_host_init = -1;
      feed_from = init_delay > 0 && kind != PASS ? -SPAN - 1 : -1000;
      start_round(TO_INIT, init_delay > 0 ? kind : MIXED, phase);
      partner.restart_request = 1;
      finish_round($sformatf("%s, round %0d", what, round), 4000);
      count_events();
      if (boundary >= 0 && first_host_init >= 0) init_delay = int'(boundary - first_host_init);
      feed_from = -1000;
      traffic_off();
      wait_link(1'b1, 4000, what);
      settle($sformatf("%s, round %0d", what, round));
    end
    $display("bench: %s, %0d rounds", what, round);
    report_cases(what);
    report_events(what);
  endtask

  // The start or the end of core_reset, each placed between two edges of a
  // chosen cycle, so that the boundary is known beforehand.
  task automatic reset_edge(logic value, longint at);
    while (cycle < at) begin
      @(posedge core_clk);
      #0.01;
    end
    between_edges();
    core_rst_n = value;
    if (!value) missing_taken = 0;
  endtask

  task automatic sweep_reset(bit at_start);
    int round;
    int kind;
    int phase;
    longint at;
    string what;
    what = at_start ? "start of core_reset" : "end of core_reset";
    wanted[PASS] = 1;
    wanted[MISSING] = 1;
    wanted[CANCELLED] = at_start;
    wanted[ACCEPTED] = at_start;
    for (int kind = 0; kind < KINDS; kind++) need_last[kind] = -2;
    for (round = 0; more_rounds(round, at_start ? 10 : 3, at_start ? 48 : 3); round++) begin
      round_plan(round, kind, phase);
      if (at_start) begin
        stock_reads(3);
        partner.restart_request = 1;
        wait_link(1'b0, 2000, what);
        wait_link(1'b1, 4000, what);
        stock_reads(3);
      end
      traffic_on(round % 2);
      cycles(100);
      at = cycle + 20 + round % 3;
      if (at_start) begin
        // A stream that backs the port up moves each beat's take away from
        // its place, so the MemData rounds start the stream just before it.
        predicted = at + 1;
        feed_from = kind == PASS ? -1000 : -SPAN - 1;
        start_round(RESET_START, kind, phase);
        reset_edge(1'b0, at);
        finish_round($sformatf("%s, round %0d", what, round), 100);
        count_events();
        #(12.0 + 1.3 * round);
        reset_edge(1'b1, cycle + 1);
      end else begin
        reset_edge(1'b0, at);
        #(12.0 + 1.3 * round);
        at = cycle + 4;
        predicted = at + 1;
        start_round(RESET_END, kind == PASS ? PASS : MIXED, 0);
        reset_edge(1'b1, at);
        finish_round($sformatf("%s, round %0d", what, round), 100);
        count_events();
      end
      feed_from = -1000;
      model.registers_reset();
      traffic_off();
      wait_link(1'b1, 4000, what);
      settle($sformatf("%s, round %0d", what, round));
    end
    $display("bench: %s, %0d rounds", what, round);

    // The port takes nothing in core reset, nor in the cycle in which the
    // pin falls, which the transaction layer sees as reset at its end. After
    // the end the beats wait for the release to pass the block's
    // synchronizer, so the cases there are taken when tl_rsp_ready rises.
    if (!at_start) begin
      wanted[PASS] = 0;
      wanted[MISSING] = 0;
    end
    report_cases(what);
    report_events(what);
  endtask

  // Host events and reads at each change. A round arms the monitor without
  // response beats.
  task automatic arm_round(change_t kind_of_change);
    change = kind_of_change;
    boundary = -1;
    takes.delete();
    armed = 1;
  endtask

  task automatic close_round(string what, int limit);
    for (int waited = 0; waited < limit && boundary < 0; waited++) cycles(1);
    if (boundary < 0) error({what, ": the change of state was not seen"});
    else while (cycle < boundary + 4 * SPAN) cycles(1);
    armed = 0;
  endtask

  // After a round: the tracker and the sequence state agree with the host,
  // every read answered in between.
  task automatic settle_numbers(string what);
    logic [31:0] state;
    settle(what);
    trim_cancelled(0);
    check_round({what, ", cancelled reads answered"});
    reg_read(REG_SEQ_STATE, state);
    if (state[7:0] !== partner.next_seq || state[15:8] !== partner.highest_next || state[23:16] !== state[15:8])
      error($sformatf("%s: SEQ_STATE %h, E %0d, T %0d and oldest %0d expected", what, state, partner.next_seq, partner.highest_next,
                      partner.highest_next));
  endtask

  function automatic void need_events(int kind, int first, int last);
    for (int position = first; position <= last; position++) event_needed[kind][position + SPAN] = 1;
  endfunction

  // The kind and position that a round aims at, the least covered first
  function automatic void event_plan(int round, output int kind, output int position);
    int least;
    least = 1 << 30;
    kind = DAMAGED;
    position = 0;
    for (int step = 0; step < EVENT_KINDS * 2 * SPAN; step++) begin
      int candidate;
      int place;
      candidate = (step + round) % EVENT_KINDS;
      place = (step / EVENT_KINDS + round) % (2 * SPAN);
      if (event_needed[candidate][place] && event_covered[candidate][place] < least) begin
        least = event_covered[candidate][place];
        kind = candidate;
        position = place - SPAN;
      end
    end
  endfunction

  // INIT to RUN. By echo the host is still in INIT for twelve flits after
  // the boundary, so it sends init flits only, which are ignored before it
  // and failures after it. By arrival the host's first RUN flit is damaged or a
  // retry request, which the block ignores in INIT, and its second the same,
  // judged in RUN. Either way the host flit that brings the link up lies at
  // position 0, and positions 1 and -1 cannot be reached, because flits
  // follow each other at least two cycles apart. No ack frees anything here: in INIT none is
  // applied, and in the first RUN cycles no protocol flit of ours exists.
  task automatic events_to_run(bit by_echo);
    int round;
    int kind;
    int position;
    int init_length;
    int delay;
    longint fall;
    logic [15:0] cadence;
    string what;
    what = by_echo ? "INIT to RUN by echo" : "INIT to RUN by arrival";
    need_events(DAMAGED, -SPAN, -2);
    need_events(DAMAGED, 2, 2);
    if (!by_echo) begin
      need_events(HOST_RETRY, -SPAN, -2);
      need_events(HOST_RETRY, 2, 2);
    end
    partner.run_delay_flits = by_echo ? 12 : 0;
    cadence = model.phy_cadence(partner.period_ps);
    init_length = -1;
    for (round = 0; round < 6 || (!events_covered() && round < 60); round++) begin
      event_plan(round, kind, position);
      if (!by_echo) reg_write(REG_TX_CADENCE, 32'h0000_1801);
      partner.restart_request = 1;
      wait_link(1'b0, 2000, what);
      fall = cycle;
      clear_logs();
      arm_round(TO_RUN);
      // By echo the link comes up on the host's first init flit that
      // echoes our exchange, sent once the host has taken our init flit. The
      // flit just before it or just after it is damaged, in turn.
      if (by_echo) begin
        while (!partner.got_init && boundary < 0) @(negedge rx_clk);
        if (round % 2 == 1) next_host_flit();
        partner.inject_damage = DAMAGE_CRC;
        partner.inject_count[FLIT_INIT] = 1;
      end else begin
        while (!partner.in_run && boundary < 0) cycles(1);
        host_event(kind == HOST_RETRY ? HOST_RETRY : DAMAGED);
        next_host_flit();
        host_event(kind == HOST_RETRY ? HOST_RETRY : DAMAGED);
      end
      close_round($sformatf("%s, round %0d", what, round), 6000);
      partner.inject_count[FLIT_INIT] = 0;
      if (boundary >= 0) begin
        init_length = int'(boundary - fall);
        delay = by_echo ? pin_delay : int'(boundary - run_flit_arrival);
      end
      if (!by_echo) reg_write(REG_TX_CADENCE, {16'd0, cadence});
      wait_link(1'b1, 4000, what);
      settle_numbers($sformatf("%s, round %0d", what, round));

      // At one beat in 24 cycles a flit of ours lasts about 51 cycles, so
      // the retry request waits for up to two of them.
      if (boundary >= 0) begin
        judge_host_events($sformatf("%s, round %0d", what, round), delay, by_echo ? 14 : 110);
        foreach (verdict_log[number])
          if (verdict_log[number].cycle < boundary) error($sformatf("%s: verdict for flit %0d in cycle %0d, in INIT", what, verdict_log[number].seq,
                                                                    verdict_log[number].cycle));
      end
    end
    $display("bench: %s, %0d rounds", what, round);
    report_host_events(what);
  endtask

  // RUN to INIT by the host's new exchange. The host flit just before its
  // init flit is damaged, a retry request that replays held flits, an ack
  // that frees them, or carries reads, and the host's second init flit is
  // damaged too. After the first init flit the host is in INIT and sends
  // only init flits, whose ack is never applied, so retry requests and acks
  // cannot follow the boundary. Then rounds in RUN damage a flit with reads,
  // with tl_req_ready low for a while, so that reads are first offered in
  // the cycles before a bad verdict that cancels them.
  task automatic events_to_init();
    int round;
    int kind;
    int position;
    int replays_before;
    int read_rounds;
    logic [31:0] replays;
    string what;
    string name;
    what = "RUN to INIT";
    need_events(DAMAGED, -SPAN, -2);
    need_events(DAMAGED, 2, 2);
    need_events(HOST_RETRY, -SPAN, -2);
    need_events(HOST_ACK, -SPAN, -2);
    offer_needed[BEFORE_FALL] = 1;
    read_rounds = 0;
    tl.latency_min = 300;
    tl.latency_max = 300;
    for (round = 0; round < 8 || ((!events_covered() || offers_missing(BEFORE_FALL) != 0) && round < 60); round++) begin
      name = $sformatf("%s, round %0d", what, round);
      event_plan(round, kind, position);
      if (round % 4 == 3 || (events_missing(DAMAGED) + events_missing(HOST_RETRY) + events_missing(HOST_ACK) == 0)) kind = -1;
      if (kind == HOST_RETRY || kind == HOST_ACK) hold_acks(3);
      reg_write(REG_REPLAYS, 32'd0);

      // The host's flits end on a 1 ns grid, two or three beats apart, and
      // their pattern against the core clock repeats only after 17 of them,
      // so each round starts a different number of flits later.
      repeat ((5 * round) % 17) next_host_flit();
      clear_logs();
      arm_round(TO_INIT);
      if (kind < 0) begin
        int sent;
        sent = partner.protocol_sent;
        read_rounds++;
        partner.all_reads = 1;
        partner.request_budget = 3;
        while (partner.protocol_sent == sent) @(negedge rx_clk);
        partner.request_budget = 0;
      end else host_event(kind);
      partner.restart_request = 1;

      // tl_req_ready low in the cycle of the first offer moves the second
      // beat one cycle later. A longer stall would carry a beat offered in
      // RUN across the fall, which the transaction-layer model takes as a
      // new read.
      if (kind < 0 && read_rounds % 2 == 0) fork
        begin
          for (int waited = 0; waited < 100 && tl_req_valid !== 1'b1; waited++) begin
            @(posedge core_clk);
            #0.05;
          end
          tl.ready_low_cycles = 1;
        end
      join_none
      partner.freeze_ack = 0;
      if (kind == DAMAGED) begin
        next_host_flit();
        partner.inject_count[FLIT_INIT] = 1;
      end
      close_round(name, 2000);
      partner.all_reads = 0;
      if (boundary >= 0) begin
        judge_host_events(name, int'(boundary - exchange_arrival), 0);
        judge_offers(name, boundary);
      end

      // A retry request judged in RUN starts a replay before the change.
      reg_read(REG_REPLAYS, replays);
      replays_before = 0;
      foreach (host_log[number])
        if (host_log[number].good && host_log[number].flit_class == FLIT_RETRY && host_log[number].cycle < exchange_arrival) replays_before++;
      if (kind == HOST_RETRY && replays[15:0] != 16'(replays_before))
        error($sformatf("%s: %0d replays started, %0d retry requests of the host judged in RUN", name, replays[15:0], replays_before));
      wait_link(1'b1, 4000, what);
      settle_numbers(name);
    end
    $display("bench: %s, %0d rounds", what, round);

    offer_needed[BEFORE_FALL] = 0;
    offer_needed[BEFORE_BAD] = 1;
    for (round = 0; round < 4 || (offers_missing(BEFORE_BAD) != 0 && round < 40); round++) begin
      name = $sformatf("bad verdict, round %0d", round);
      clear_logs();
      partner.all_reads = 1;
      partner.inject_with_read = 1;
      partner.inject_damage = DAMAGE_CRC;
      partner.request_budget = 6;

      // The first or the second flit of reads is damaged. A stall from the
      // first offer lets the bad verdict of the second wait behind the first
      // flit's beats.
      if (round % 2 == 1) begin
        int sent;
        sent = partner.protocol_sent;
        while (partner.protocol_sent == sent) @(negedge rx_clk);
      end
      partner.inject_count[FLIT_PROTOCOL] = 1;
      for (int waited = 0; waited < 400 && tl_req_valid !== 1'b1; waited++) begin
        @(posedge core_clk);
        #0.05;
      end
      tl.ready_low_cycles = round % 2 == 0 ? 0 : 2 + round % 7;
      for (int waited = 0; waited < 2000 && (partner.inject_count[FLIT_PROTOCOL] != 0 || partner.request_budget != 0); waited++) cycles(1);
      cycles(150);
      judge_offers(name, -1);
      judge_damaged(name);
      partner.all_reads = 0;
      partner.inject_with_read = 0;
      settle_numbers(name);
    end
    offer_needed[BEFORE_FALL] = 1;
    $display("bench: bad verdict, %0d rounds, %0d damaged protocol flits judged", round, damaged_judged);
    if (damaged_judged == 0) error("bad verdict: no damaged protocol flit reached the pins");
    report_host_events(what);
  endtask

  // The start or the end of core_reset, placed from the host flit's arrival
  // so that it lies at the position aimed at. Before the start the flits are
  // judged in RUN, and in core reset and the INIT after it nothing may
  // follow them: no verdict and no flit of ours but init flits.
  task automatic events_reset(bit at_start);
    int round;
    int kind;
    int position;
    longint arrival;
    longint at;
    string what;
    string name;
    what = at_start ? "start of core_reset" : "end of core_reset";
    for (int number = 0; number < EVENT_KINDS; number++) need_events(number, -SPAN, SPAN - 1);
    partner.restart_request = 1;
    wait_link(1'b0, 2000, what);
    wait_link(1'b1, 4000, what);
    for (round = 0; round < 18 || (!events_covered() && round < 60); round++) begin
      name = $sformatf("%s, round %0d", what, round);
      event_plan(round, kind, position);
      if (kind == HOST_ACK) hold_acks(3);
      if (!at_start) begin
        reset_edge(1'b0, cycle + 2);
        #14.0;
      end
      clear_logs();
      host_event(kind);
      arrival_of(kind, 0, arrival);
      at = arrival + pin_delay - position - 1;
      if (at <= cycle) error($sformatf("%s: position %0d can no longer be placed", name, position));
      arm_round(at_start ? RESET_START : RESET_END);
      reset_edge(at_start ? 1'b0 : 1'b1, at);
      close_round(name, 100);
      partner.freeze_ack = 0;
      if (boundary >= 0) begin
        judge_host_events(name, pin_delay, 0);
        foreach (verdict_log[number])
          if (verdict_log[number].cycle >= boundary) error($sformatf("%s: verdict for flit %0d in cycle %0d, at position %0d", name,
                                                                     verdict_log[number].seq, verdict_log[number].cycle,
                                                                     int'(verdict_log[number].cycle - boundary)));
      end
      if (at_start) begin
        #14.0;
        reset_edge(1'b1, cycle + 1);
      end
      model.registers_reset();
      wait_link(1'b1, 4000, what);
      settle_numbers(name);
    end
    $display("bench: %s, %0d rounds, %0d cycles from the pins to a change of state", what, round, pin_delay);
    report_host_events(what);
  endtask

  initial begin
    string name;
    string part;
    watchdog_ns = 600000.0;
    if (!$value$plusargs("change=%s", name)) name = "to_init";
    if (!$value$plusargs("part=%s", part)) part = "response";
    bring_up();
    partner.all_reads = 0;
    tl.hold_answers = part != "link";
    if (part == "link") begin
      partner.restart_request = 1;
      wait_link(1'b0, 2000, "calibration");
      wait_link(1'b1, 4000, "calibration");
      case (name)
        "to_run_echo": events_to_run(1);
        "to_run_arrival": events_to_run(0);
        "to_init": events_to_init();
        "reset_start": events_reset(1);
        "reset_end": events_reset(0);
        default: error($sformatf("unknown change %s", name));
      endcase
    end else if (part == "response") begin
      case (name)
        "to_run_echo": sweep_to_run(1);
        "to_run_arrival": sweep_to_run(0);
        "to_init": sweep_to_init();
        "reset_start": sweep_reset(1);
        "reset_end": sweep_reset(0);
        default: error($sformatf("unknown change %s", name));
      endcase
    end else error($sformatf("unknown part %s", part));

    tl.hold_answers = 0;
    drain("at the end");
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFF, "tracker count at the end");
    expect_reg(REG_STATUS, 32'h5, 32'h707, "status at the end");
    $display("bench: %s, %0d cycles with tl_rsp_ready checked, %0d in core reset, %0d slots matched at the host, %0d dropped slots at the host",
             name, ready_cycles_checked, reset_cycles_checked, model.slots_matched, dropped_seen);
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
