// Verdicts and request beats of flits caught by a fall of tl_link_up

module verdict_fall_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "tests/directed_harness.svh"

  // old verdicts due within this many cycles of the fall
  localparam int VERDICT_BOUND = 8;

  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  // checks, printed a few times per variant
  typedef enum int {
    OLD_GOOD,
    OLD_LATE,
    OLD_MISSING,
    OLD_AFTER_RISE,
    VERDICT_ORDER,
    VERDICT_UNKNOWN,
    VERDICT_AHEAD,
    BEAT_CHANGED,
    OFFER_OUTSIDE,
    NEW_UNJUDGED,
    TRACKER_ENTRIES,
    PROTOCOL_ERROR,
    CASE_MISSED,
    CHECKS
  } check_t;

  int check_count[CHECKS][4];
  int faults = 0;

  function automatic void fault(check_t check, string text, int variant = 0);
    faults++;
    check_count[check][variant]++;
    if (check_count[check][variant] <= 4) $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  // host flits at the rx pins, by exchange
  int host_exchanges = 0;
  logic [7:0] host_number = 0;
  longint arrival[int];
  int arrival_beats[int];
  int exchange_flits[int];
  int host_flits_seen = 0;
  byte unsigned rx_bytes[$];

  function automatic int flit_key(int exchange, logic [7:0] seq);
    return exchange * 256 + int'(seq);
  endfunction

  function automatic int beats_of(int exchange, int seq);
    return arrival_beats.exists(flit_key(exchange, 8'(seq))) ? arrival_beats[flit_key(exchange, 8'(seq))] : 0;
  endfunction

  function automatic void host_flit(flit_t flit);
    int key;
    if (!crc_good(flit) || malformed_alone(flit)) return;
    if (classify(flit) == FLIT_INIT && (host_exchanges == 0 || flit_seq(flit) != host_number)) begin
      host_exchanges++;
      host_number = flit_seq(flit);
      exchange_flits[host_exchanges] = 0;
    end
    if (classify(flit) != FLIT_PROTOCOL || host_exchanges == 0) return;
    key = flit_key(host_exchanges, flit_seq(flit));
    if (arrival.exists(key)) return;
    arrival[key] = cycle;
    arrival_beats[key] = int'(slot_format(flit, 1) != FORMAT_EMPTY || slot_format(flit, 2) != FORMAT_EMPTY)
                         + int'(slot_format(flit, 3) != FORMAT_EMPTY);
    if (int'(flit_seq(flit)) >= exchange_flits[host_exchanges]) exchange_flits[host_exchanges] = int'(flit_seq(flit)) + 1;
    host_flits_seen++;
  endfunction

  always @(posedge rx_clk) begin
    if (rx_valid === 1'b1) begin
      beat_t beat;
      beat = lanes_to_beat(rx_lanes);
      for (int j = 0; j < 32; j++) rx_bytes.push_back(beat[8 * j +: 8]);
      while (rx_bytes.size() >= 68) begin
        flit_t flit;
        for (int index = 0; index < 68; index++) flit[8 * index +: 8] = rx_bytes.pop_front();
        host_flit(flit);
      end
    end
  end

  // block RUNs, by rise of tl_link_up
  int block_run = 0;
  int run_exchange[int];
  longint rise_cycle = -1;
  longint fall_cycle = -1;
  int falls = 0;
  logic link_before = 1'b0;

  // acks and retry requests of each RUN
  int run_ack[int];
  int run_retries[int];
  byte unsigned tx_bytes[$];

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      if (core_rst_n !== 1'b1) tx_bytes.delete();
      else if (tx_valid === 1'b1) begin
        beat_t beat;
        beat = lanes_to_beat(tx_lanes);
        for (int j = 0; j < 32; j++) tx_bytes.push_back(beat[8 * j +: 8]);
        while (tx_bytes.size() >= 68) begin
          flit_t flit;
          for (int index = 0; index < 68; index++) flit[8 * index +: 8] = tx_bytes.pop_front();
          if (crc_good(flit) && classify(flit) != FLIT_INIT && classify(flit) != FLIT_MALFORMED) begin
            run_ack[block_run] = int'(flit_ack(flit));
            if (classify(flit) == FLIT_RETRY) run_retries[block_run] = run_retries.exists(block_run) ? run_retries[block_run] + 1 : 1;
          end
        end
      end
    end
  end

  // verdict order and first offers of request beats in the current RUN
  int run_expected = 0;
  bit run_any = 0;
  bit run_last_good = 1;
  int run_last_seq = 0;
  int run_offered[256];
  bit run_last_offered[256];
  int run_top_offered = 0;
  longint run_first_offer[256];
  int run_verdicts = 0;

  // the RUN that ended at the last fall
  int old_run = 0;
  int old_next = 0;
  int old_first = 0;
  int old_limit = 0;
  int old_top_offered = 0;
  int old_offered[256];
  int fall_owed = 0;
  int fall_bare = 0;
  bit old_checked = 1;
  longint old_last_verdict = -1;
  int distance_max = -1;
  int old_verdicts = 0;

  // the request beat on the port
  typedef struct packed {
    logic [255:0] data;
    logic [1:0] slot_valid;
    logic [1:0] slot_kind;
    logic [13:0] slot_index;
    logic [7:0] seq;
    logic last;
  } port_beat_t;

  port_beat_t waiting_beat;
  bit beat_waiting = 0;
  bit beat_taken_before = 0;
  longint beat_first = -1;

  // the beat held at the port when the link fell
  bit held = 0;
  logic [7:0] held_seq = 0;
  longint held_first = -1;
  longint held_transfer = -1;

  function automatic port_beat_t port_beat();
    port_beat_t beat;
    beat.data = tl_req_data;
    beat.slot_valid = tl_req_slot_valid;
    beat.slot_kind = tl_req_slot_kind;
    beat.slot_index = tl_req_slot_index;
    beat.seq = tl_req_seq;
    beat.last = tl_req_last;
    return beat;
  endfunction

  function automatic void link_rose();
    if (!old_checked) check_old_verdicts();
    block_run++;
    run_exchange[block_run] = host_exchanges;
    rise_cycle = cycle;
    run_expected = 0;
    run_any = 0;
    run_last_good = 1;
    run_top_offered = 0;
    run_verdicts = 0;
    for (int seq = 0; seq < 256; seq++) begin
      run_offered[seq] = 0;
      run_last_offered[seq] = 0;
      run_first_offer[seq] = -1;
    end
  endfunction

  function automatic void link_fell();
    fall_cycle = cycle;
    falls++;
    old_run = block_run;
    old_next = run_any && !run_last_good ? run_last_seq + 1 : run_expected;
    old_first = old_next;
    old_limit = exchange_flits.exists(run_exchange[block_run]) ? exchange_flits[run_exchange[block_run]] : 0;
    old_top_offered = run_top_offered;
    old_offered = run_offered;
    fall_owed = old_limit - old_next;
    fall_bare = 0;
    for (int seq = old_next; seq < old_limit; seq++)
      if (old_offered[seq] == 0 && beats_of(run_exchange[block_run], seq) > 0) fall_bare++;
    old_checked = 0;
    old_last_verdict = -1;
    held = beat_waiting;
    held_seq = waiting_beat.seq;
    held_first = beat_first;
    held_transfer = -1;
  endfunction

  // The bench damages no flit and never sends more than the port holds, so
  // every old flit that reached the block was presented. After a retry
  // request of the block (a refusal) only the flits it acknowledged or
  // offered beats of are owed.
  function automatic void check_old_verdicts();
    int owed;
    old_checked = 1;
    owed = old_limit;
    if (run_retries.exists(old_run)) begin
      owed = old_top_offered;
      if (run_ack.exists(old_run) && run_ack[old_run] > owed) owed = run_ack[old_run];
    end
    if (old_next < owed)
      fault(OLD_MISSING, $sformatf("flits %0d to %0d of the old RUN have no verdict in cycle %0d, %0d cycles after tl_link_up fell in cycle %0d",
                                   old_next, owed - 1, cycle, int'(cycle - fall_cycle), fall_cycle));
  endfunction

  function automatic void old_verdict(logic [7:0] seq, bit good);
    int distance;
    distance = int'(cycle - fall_cycle);
    old_verdicts++;
    if (good)
      fault(OLD_GOOD, $sformatf("good verdict for flit %0d of the old RUN in cycle %0d, %0d cycles after tl_link_up fell in cycle %0d, %0d of its %0d request beats offered",
                                seq, cycle, distance, fall_cycle, old_offered[seq], beats_of(run_exchange[old_run], seq)),
            old_offered[seq] < beats_of(run_exchange[old_run], seq));
    if (int'(seq) != old_next)
      fault(VERDICT_ORDER, $sformatf("verdict for flit %0d of the old RUN in cycle %0d out of order, flit %0d expected", seq, cycle, old_next));
    else if (int'(seq) >= old_limit)
      fault(VERDICT_UNKNOWN, $sformatf("verdict for flit %0d in cycle %0d after tl_link_up fell, and %0d flits of the old RUN reached the block", seq,
                                       cycle, old_limit));
    if (distance > VERDICT_BOUND)
      fault(OLD_LATE, $sformatf("verdict for flit %0d of the old RUN in cycle %0d, %0d cycles after tl_link_up fell in cycle %0d, beyond %0d", seq,
                                cycle, distance, fall_cycle, VERDICT_BOUND));
    old_next = int'(seq) + 1;
    old_last_verdict = cycle;
    if (distance > distance_max) distance_max = distance;
  endfunction

  // reasons a verdict in RUN is not the next one
  check_t reason_check[$];
  string reasons[$];

  function automatic void judge_new_verdict(logic [7:0] seq, bit good);
    int key;
    key = flit_key(run_exchange[block_run], seq);
    reason_check.delete();
    reasons.delete();
    if (!arrival.exists(key) || arrival[key] > cycle) begin
      reason_check.push_back(VERDICT_UNKNOWN);
      reasons.push_back($sformatf("no flit %0d of this RUN has reached the block", seq));
    end else if (good && (run_offered[seq] < arrival_beats[key] || (arrival_beats[key] > 0 && !run_last_offered[seq]))) begin
      reason_check.push_back(VERDICT_AHEAD);
      reasons.push_back($sformatf("%0d of its %0d request beats offered in this RUN", run_offered[seq], arrival_beats[key]));
    end
    if (int'(seq) != run_expected && !(!good && run_any && !run_last_good && int'(seq) == run_last_seq + 1)) begin
      reason_check.push_back(VERDICT_ORDER);
      reasons.push_back($sformatf("out of order, flit %0d expected", run_expected));
    end
  endfunction

  // A verdict in the cycle of the fall was given in RUN, and it counts as a
  // RUN verdict when every beat of its flit has transferred.
  function automatic bit given_in_run(logic [7:0] seq, bit good);
    judge_new_verdict(seq, good);
    if (reasons.size() != 0 || (good && held && held_seq == seq)) return 0;
    old_next = int'(seq) + 1;
    old_first = old_next;
    fall_owed = old_limit - old_next;
    return 1;
  endfunction

  function automatic void watch_verdict(logic [7:0] seq, bit good);
    if (tl_link_up !== 1'b1) begin
      if (falls == 0) fault(VERDICT_UNKNOWN, $sformatf("verdict for flit %0d in cycle %0d, before the link first came up", seq, cycle));
      else if (!(cycle == fall_cycle && given_in_run(seq, good))) old_verdict(seq, good);
      return;
    end
    judge_new_verdict(seq, good);
    if (reasons.size() == 0) begin
      run_any = 1;
      run_last_good = good;
      run_last_seq = int'(seq);
      if (good) run_expected = int'(seq) + 1;
      run_offered[seq] = 0;
      run_last_offered[seq] = 0;
      run_verdicts++;
    end else if (falls > 0 && old_run == block_run - 1 && int'(seq) == old_next && old_next < old_limit) begin
      fault(OLD_AFTER_RISE, $sformatf("verdict (good %0b) for flit %0d of the old RUN in cycle %0d, after tl_link_up rose again in cycle %0d (%s)",
                                      good, seq, cycle, rise_cycle, reasons[0]), int'(reason_check[0] == VERDICT_AHEAD));
      old_verdict(seq, good);
    end else
      foreach (reasons[number])
        fault(reason_check[number], $sformatf("verdict (good %0b) for flit %0d in cycle %0d, in the RUN that began in cycle %0d: %s", good, seq, cycle,
                                              rise_cycle, reasons[number]));
  endfunction

  // A beat loaded in the last RUN cycle behind one that transferred there
  // is first seen in the cycle of the fall, so it is let through.
  function automatic void watch_beat();
    port_beat_t beat;
    beat = port_beat();
    if (tl_req_valid === 1'b1) begin
      if (beat_waiting) begin
        if (beat !== waiting_beat)
          fault(BEAT_CHANGED, $sformatf("request beat of flit %0d first offered in cycle %0d changed in cycle %0d before it transferred (now flit %0d)",
                                        waiting_beat.seq, beat_first, cycle, beat.seq));
      end else begin
        beat_first = cycle;
        if (tl_link_up !== 1'b1 && !(cycle == fall_cycle && beat_taken_before))
          fault(OFFER_OUTSIDE, $sformatf("request beat of flit %0d first offered in cycle %0d, outside RUN (tl_link_up fell in cycle %0d)", beat.seq,
                                         cycle, fall_cycle));
        else if (tl_link_up !== 1'b1) old_offered[beat.seq]++;
        else begin
          if (run_offered[beat.seq] == 0 && run_first_offer[beat.seq] < 0) run_first_offer[beat.seq] = cycle;
          run_offered[beat.seq]++;
          if (beat.last) run_last_offered[beat.seq] = 1;
          if (int'(beat.seq) + 1 > run_top_offered) run_top_offered = int'(beat.seq) + 1;
        end
      end
      if (held && held_transfer < 0 && beat_first == held_first && tl_req_ready === 1'b1) held_transfer = cycle;
      beat_waiting = tl_req_ready !== 1'b1;
      beat_taken_before = tl_req_ready === 1'b1;
      waiting_beat = beat;
    end else begin
      if (beat_waiting)
        fault(BEAT_CHANGED, $sformatf("request beat of flit %0d first offered in cycle %0d withdrawn in cycle %0d before it transferred",
                                      waiting_beat.seq, beat_first, cycle));
      beat_waiting = 0;
      beat_taken_before = 0;
    end
  endfunction

  // port monitor, a quarter period before each rising edge
  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      if (core_rst_n !== 1'b1) continue;
      if (tl_link_up === 1'b1 && link_before !== 1'b1) link_rose();
      if (tl_link_up !== 1'b1 && link_before === 1'b1) link_fell();
      watch_beat();
      if (tl_verdict_valid === 1'b1) watch_verdict(tl_verdict_seq, tl_verdict_good === 1'b1);
      if (!old_checked && cycle >= fall_cycle + VERDICT_BOUND) check_old_verdicts();
      link_before = tl_link_up;
    end
  end

  // host traffic

  // host messages: r read, w write and its chunks, c credit return
  function automatic void host_messages(string kinds);
    partner.read_percent = 0;
    partner.mix_bag.delete();
    for (int index = 0; index < kinds.len(); index++) begin
      partner.all_reads = kinds[index] == "r";
      partner.other_percent = kinds[index] == "c" ? 100 : 0;
      partner.make_transaction();
    end
    partner.all_reads = 0;
    partner.other_percent = 0;
  endfunction

  task automatic host_flits_arrive(int base, int count, string what);
    int waited;
    for (waited = 0; waited < 600 && host_flits_seen < base + count; waited++) cycles(1);
    if (host_flits_seen < base + count) fault(CASE_MISSED, $sformatf("%s: %0d of %0d host flits reached the block", what, host_flits_seen - base, count));
  endtask

  task automatic wait_link(logic value, string what);
    int waited;
    for (waited = 0; waited < 4000 && !(tl_link_up === value && (value === 1'b0 || partner.in_run)); waited++) cycles(1);
    if (waited >= 4000) fault(CASE_MISSED, $sformatf("%s: the link did not go %s", what, value ? "up" : "down"));
  endtask

  task automatic host_restart(string what);
    partner.restart_request = 1;
    wait_link(1'b0, what);
  endtask

  task automatic next_host_flit();
    longint pushed;
    pushed = partner.bytes_pushed;
    while (partner.bytes_pushed == pushed) @(negedge rx_clk);
  endtask

  // end of a round
  task automatic settle(string what);
    logic [31:0] value;
    tl.ready_percent = 100;
    tl.ready_low_cycles = 0;
    partner.flit_slot_limit = 3;
    wait_link(1'b1, what);
    drain(what);
    reg_read(REG_TRACKER_COUNT, value);
    if (value[7:0] != 8'(model.reads_live()))
      fault(TRACKER_ENTRIES, $sformatf("%s: TRACKER_COUNT %0d, %0d reads live", what, value[7:0], model.reads_live()));
    reg_read(REG_STATUS, value);
    if (value[10] !== 1'b0) begin
      fault(PROTOCOL_ERROR, $sformatf("%s: protocol_error set, no MemData named a missing entry", what));
      reg_write(REG_STATUS, 32'h400);
    end
    if (run_expected != exchange_flits[run_exchange[block_run]])
      fault(NEW_UNJUDGED, $sformatf("%s: %0d flits of the RUN that began in cycle %0d reached the block, %0d judged good", what,
                                    exchange_flits[run_exchange[block_run]], rise_cycle, run_expected));
  endtask

  function automatic void report_fall(string what);
    $display("bench: %s, fall %0d, rise %0d, old verdicts for flits %0d to %0d of %0d, last at +%0d, held beat %s", what, fall_cycle, rise_cycle,
             old_first, old_next - 1, old_limit, old_last_verdict >= 0 ? int'(old_last_verdict - fall_cycle) : -1,
             held ? $sformatf("of flit %0d from cycle %0d taken in cycle %0d", held_seq, held_first, held_transfer) : "none");
  endfunction

  // held beat where the case put it
  function automatic void expect_held(string what, bit after_rise);
    if (!held) fault(CASE_MISSED, $sformatf("%s: no request beat was waiting at the port when tl_link_up fell in cycle %0d", what, fall_cycle));
    else if (held_transfer < 0) fault(CASE_MISSED, $sformatf("%s: the beat held at the fall never transferred", what));
    else if (after_rise && held_transfer < rise_cycle)
      fault(CASE_MISSED, $sformatf("%s: the held beat transferred in cycle %0d, before the rise in cycle %0d", what, held_transfer, rise_cycle));
  endfunction

  // cases

  int rounds = 0;

  // held three-header flit, with new traffic or a second fall
  task automatic stall_round(int round, bit traffic, bit twice);
    string what;
    longint first_fall;
    int base;
    what = $sformatf("stall round %0d", round);
    tl.ready_percent = 0;
    cycles(4);
    base = host_flits_seen;
    host_messages("rcr");
    host_flits_arrive(base, 1, what);
    cycles(10 + round);
    host_restart(what);
    first_fall = fall_cycle;
    wait_link(1'b1, what);
    if (traffic) begin
      base = host_flits_seen;
      host_messages("rwc");
      host_flits_arrive(base, 1, what);
    end
    if (twice) begin
      cycles(10 + 3 * round);
      report_fall(what);
      host_restart(what);
      wait_link(1'b1, what);
    end
    cycles(220);
    tl.ready_percent = 100;
    for (int waited = 0; waited < 50 && held_transfer < 0; waited++) cycles(1);
    report_fall(what);
    if (twice) begin
      if (fall_cycle == first_fall) fault(CASE_MISSED, $sformatf("%s: no second fall", what));
      else if (!held) fault(CASE_MISSED, $sformatf("%s: no request beat was waiting at the second fall", what));
    end else expect_held(what, 1);
    settle(what);
  endtask

  // three flits, then the host's new exchange
  localparam int SWEEP_SPAN = 12;
  localparam int STALL_LIMIT = 14;
  int sweep_seen[int];
  int owed_seen[4];
  int bare_seen = 0;

  function automatic int sweep_first();
    int first;
    if (!sweep_seen.first(first)) return 0;
    return first;
  endfunction

  function automatic int sweep_missing();
    int count;
    count = 0;
    for (int position = sweep_first(); position < sweep_first() + SWEEP_SPAN; position++) if (!sweep_seen.exists(position)) count++;
    return count;
  endfunction

  task automatic sweep_round(int round, int idles, int stall);
    string what;
    int sent;
    int base;
    int exchange;
    longint third;
    int position;
    what = $sformatf("sweep round %0d", round);
    tl.ready_percent = 100;
    repeat ((5 * round) % 17) next_host_flit();
    if (stall > 0) fork
      begin
        for (int waited = 0; waited < 400 && tl_req_valid !== 1'b1; waited++) @(posedge core_clk);
        tl.ready_low_cycles = stall;
      end
    join_none
    sent = partner.protocol_sent;
    base = host_flits_seen;
    exchange = host_exchanges;
    host_messages("rcrcrcrcr");
    while (partner.protocol_sent < sent + 3) @(negedge rx_clk);
    repeat (idles) next_host_flit();
    partner.restart_request = 1;
    host_flits_arrive(base, 3, what);
    third = arrival[flit_key(exchange, 8'(exchange_flits[exchange] - 1))];
    wait_link(1'b0, what);
    cycles(1);
    position = int'(fall_cycle - third);
    owed_seen[fall_owed > 3 ? 3 : fall_owed]++;
    if (fall_bare > 0) bare_seen++;
    wait_link(1'b1, what);
    report_fall($sformatf("%s, %0d idle flits, stall %0d, fall at +%0d from the third flit, %0d flits owed, %0d without a beat offered", what, idles,
                          stall, position, fall_owed, fall_bare));
    if (stall == 0) sweep_seen[position] = sweep_seen.exists(position) ? sweep_seen[position] + 1 : 1;
    settle(what);
  endtask

  // The init flit follows the third flit, so with tl_req_ready high the
  // fall lands late in that flit's pipeline. The stall rounds hold the port
  // from the first beat on, which moves every beat and verdict of the three
  // flits across the fall.
  task automatic sweep();
    string line;
    int round;
    round = 0;
    while (round < 14 || (sweep_missing() != 0 && round < 70)) begin
      sweep_round(round, round % 7, 0);
      round++;
    end
    line = "";
    for (int position = sweep_first(); position < sweep_first() + SWEEP_SPAN; position++)
      line = {line, $sformatf(" %0d", sweep_seen.exists(position) ? sweep_seen[position] : 0)};
    $display("bench: sweep, falls at +%0d to +%0d from the third flit's arrival:%s", sweep_first(), sweep_first() + SWEEP_SPAN - 1, line);
    if (sweep_missing() != 0) fault(CASE_MISSED, $sformatf("sweep: %0d positions of the fall never met", sweep_missing()));
    for (int stall = 1; stall <= STALL_LIMIT + 7; stall++) begin
      sweep_round(round, 0, stall > STALL_LIMIT ? stall - STALL_LIMIT : stall);
      round++;
    end
    $display("bench: sweep, rounds with 0, 1, 2 and 3 flits owed at the fall: %0d %0d %0d %0d, with a flit owed and none of its beats offered: %0d",
             owed_seen[0], owed_seen[1], owed_seen[2], owed_seen[3], bare_seen);
    for (int owed = 1; owed <= 3; owed++) if (owed_seen[owed] == 0) fault(CASE_MISSED, $sformatf("sweep: no fall with %0d flits owed", owed));
    if (bare_seen == 0) fault(CASE_MISSED, "sweep: no fall before any beat of an owed flit was offered");
    rounds = round;
  endtask

  // held flit 0 against the new flit 0
  int meet_before = 0;
  int meet_behind = 0;

  task automatic meet_round(int round);
    string what;
    int base;
    longint first;
    what = $sformatf("meet round %0d", round);

    // an empty RUN, for a held flit 0
    if (run_expected != 0) begin
      host_restart(what);
      wait_link(1'b1, what);
      cycles(20);
    end
    tl.ready_percent = 0;
    cycles(4);
    base = host_flits_seen;
    host_messages("rcr");
    host_flits_arrive(base, 1, what);
    cycles(20);
    host_restart(what);
    wait_link(1'b1, what);
    base = host_flits_seen;
    host_messages("rw");
    cycles(2 * round);
    tl.ready_percent = 100;
    for (int waited = 0; waited < 100 && held_transfer < 0; waited++) cycles(1);
    host_flits_arrive(base, 2, what);
    cycles(20);
    first = arrival.exists(flit_key(host_exchanges, 0)) ? arrival[flit_key(host_exchanges, 0)] : -1;
    report_fall($sformatf("%s, new flit 0 in at cycle %0d and first offered in cycle %0d", what, first, run_first_offer[0]));
    expect_held(what, 0);
    if (held_transfer >= 0 && first >= 0 && held_transfer < first) meet_before++;
    if (held_transfer >= 0 && run_first_offer[0] == held_transfer + 1) meet_behind++;
    settle(what);
  endtask

  task automatic meet();
    for (rounds = 0; rounds < 16; rounds++) meet_round(rounds);
    $display("bench: meet, %0d rounds with the held beat taken before new flit 0 arrived, %0d with new flit 0 offered right behind it", meet_before,
             meet_behind);
    if (meet_before == 0) fault(CASE_MISSED, "meet: the held beat never transferred before new flit 0 arrived");
    if (meet_behind == 0) fault(CASE_MISSED, "meet: new flit 0 was never offered in the cycle after the held beat transferred");
  endtask

  // full verdict queue at the fall
  task automatic full_round(int round);
    string what;
    string kinds;
    int base;
    what = $sformatf("full round %0d", round);
    kinds = round % 3 == 2 ? "rcrcrcr" : "rcrcrcrc";
    tl.ready_percent = 0;
    partner.flit_slot_limit = 1;
    cycles(4);
    base = host_flits_seen;
    host_messages(kinds);
    host_flits_arrive(base, kinds.len(), what);
    cycles(60);
    host_restart(what);
    if (round % 2 == 1) begin
      cycles(3);
      tl.ready_percent = 100;
    end
    wait_link(1'b1, what);
    cycles(100);
    tl.ready_percent = 100;
    for (int waited = 0; waited < 50 && held_transfer < 0; waited++) cycles(1);
    cycles(20);
    report_fall(what);
    expect_held(what, round % 2 == 0);
    if (old_next - old_first != kinds.len())
      fault(CASE_MISSED, $sformatf("%s: %0d old verdicts after the fall, %0d flits sent", what, old_next - old_first, kinds.len()));
    settle(what);
  endtask

  initial begin
    string name;
    watchdog_ns = 400000.0;
    if (!$value$plusargs("case=%s", name)) name = "stall";
    bring_up();
    tl.hold_answers = 0;
    partner.request_budget = 0;
    cycles(100);
    case (name)
      "stall": begin
        for (rounds = 0; rounds < 6; rounds++) stall_round(rounds, rounds % 2, 0);
        for (int round = 0; round < 4; round++) stall_round(rounds++, 1, 1);
      end
      "sweep": sweep();
      "meet": meet();
      "full": for (rounds = 0; rounds < 6; rounds++) full_round(rounds);
      default: fault(CASE_MISSED, $sformatf("unknown case %s", name));
    endcase

    drain("at the end");
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFF, "tracker count at the end");
    expect_reg(REG_STATUS, 32'h5, 32'h707, "status at the end");
    if (falls < rounds) fault(CASE_MISSED, $sformatf("%0d falls in %0d rounds", falls, rounds));
    $display("bench: %s, %0d rounds, %0d falls, %0d old verdicts after a fall, largest fall to last old verdict %0d cycles (bound %0d)", name, rounds,
             falls, old_verdicts, distance_max, VERDICT_BOUND);
    if (faults + bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
