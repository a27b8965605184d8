// Directed bench of a link partner that starts a new exchange while the block is in RUN

module partner_restart_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "tests/directed_harness.svh"

  // The partner drops this many of the block's init flits after it starts a
  // new exchange. It goes on sending the flits of that exchange meanwhile, so
  // the block stays in INIT for some 400 cycles and STATUS can be read there.
  localparam int HOLD_FLITS = 150;

  // The lanes lag tl_link_up by up to two cycles, so a flit chosen in RUN can
  // start just after the fall and one chosen in INIT just after the rise.
  // Flits are taken to belong to the new state from this many cycles on.
  localparam int TX_LAG = 3;

  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  // tl_link_up and the block's init flits, sampled a quarter period after the
  // falling edge. A flit starts in the cycle of the beat with its first byte.
  typedef struct {
    longint cycle;
    logic [7:0] seq;
    logic [7:0] ack;
    bit flag;
    bit link_up;
  } init_record_t;

  init_record_t block_inits[$];
  logic [7:0] block_number = 8'd0;
  int falls = 0;
  int rises = 0;
  longint fall_cycle = -1;
  longint rise_cycle = -1;
  logic link_before = 1'b0;
  byte unsigned tx_bytes[$];
  longint tx_starts[$];
  bit tx_start_link[$];
  longint tx_count = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      if (tl_link_up === 1'b1 && link_before !== 1'b1) begin
        rises++;
        rise_cycle = cycle;
      end
      if (tl_link_up !== 1'b1 && link_before === 1'b1) begin
        falls++;
        fall_cycle = cycle;
      end
      link_before = tl_link_up;

      if (core_rst_n !== 1'b1) begin
        tx_bytes.delete();
        tx_starts.delete();
        tx_start_link.delete();
        tx_count = 0;
      end else if (tx_valid === 1'b1) begin
        beat_t beat;
        beat = lanes_to_beat(tx_lanes);
        for (int j = 0; j < 32; j++) begin
          if ((tx_count + j) % 68 == 0) begin
            tx_starts.push_back(cycle);
            tx_start_link.push_back(tl_link_up === 1'b1);
          end
          tx_bytes.push_back(beat[8 * j +: 8]);
        end
        tx_count += 32;
        while (tx_bytes.size() >= 68) begin
          flit_t flit;
          init_record_t record;
          for (int index = 0; index < 68; index++) flit[8 * index +: 8] = tx_bytes.pop_front();
          record.cycle = tx_starts.pop_front();
          record.link_up = tx_start_link.pop_front();
          if (!crc_good(flit) || classify(flit) != FLIT_INIT) continue;
          record.seq = flit_seq(flit);
          record.ack = flit_ack(flit);
          record.flag = flit_flag(flit);
          block_inits.push_back(record);
          if (!record.link_up) block_number = record.seq;
        end
      end
    end
  end

  // The partner's flits at the pins, in the core cycle of their last beat.
  // Once armed with the block's X and Y, a good init flit is either a true
  // repeat of the finished exchange or the start of a new one.
  bit armed = 0;
  logic [7:0] armed_x = 8'd0;
  logic [7:0] armed_y = 8'd0;
  longint arrival = -1;
  flit_t arrival_flit;
  longint repeat_arrivals[$];
  longint run_flit_arrival = -1;
  byte unsigned rx_bytes[$];

  always @(posedge rx_clk) begin
    if (rx_valid === 1'b1) begin
      beat_t beat;
      beat = lanes_to_beat(rx_lanes);
      for (int j = 0; j < 32; j++) rx_bytes.push_back(beat[8 * j +: 8]);
      while (rx_bytes.size() >= 68) begin
        flit_t flit;
        for (int index = 0; index < 68; index++) flit[8 * index +: 8] = rx_bytes.pop_front();
        if (!armed || !crc_good(flit) || malformed_alone(flit)) continue;
        if (classify(flit) == FLIT_INIT) begin
          if (flit_seq(flit) == armed_y && flit_flag(flit) && flit_ack(flit) == armed_x) repeat_arrivals.push_back(cycle);
          else if (arrival < 0) begin
            arrival = cycle;
            arrival_flit = flit;
          end
        end else if (run_flit_arrival < 0 && classify(flit) != FLIT_RETRY) run_flit_arrival = cycle;
      end
    end
  end

  function automatic void arm(logic [7:0] x, logic [7:0] y);
    armed = 1;
    armed_x = x;
    armed_y = y;
    arrival = -1;
    repeat_arrivals.delete();
    run_flit_arrival = -1;
  endfunction

  function automatic string init_text(init_record_t record);
    return $sformatf("seq %0d, flag %0b, ack %0d", record.seq, record.flag, record.ack);
  endfunction

  task automatic wait_cycles_for(int limit, ref int count, input int target);
    for (int waited = 0; waited < limit && count == target; waited++) cycles(1);
  endtask

  // traffic

  task automatic traffic(string what);
    int sent_before;
    int good_before;
    int falls_before;
    int sent;
    int good;
    longint start;
    sent_before = partner.protocol_sent;
    good_before = tl.good_count;
    falls_before = falls;
    start = cycle;
    partner.request_budget = 40;
    for (int waited = 0; waited < 3000 && partner.request_budget != 0; waited++) cycles(1);
    drain(what);
    sent = partner.protocol_sent - sent_before;
    good = tl.good_count - good_before;
    if (sent < 10 || good != sent || falls != falls_before)
      error($sformatf("%s: traffic from cycle %0d to %0d: %0d flits sent, %0d judged good, link fell %0d times",
                      what, start, cycle, sent, good, falls - falls_before));
  endtask

  task automatic check_status(logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    longint start;
    start = cycle;
    reg_read(REG_STATUS, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s: STATUS reads %03h between cycles %0d and %0d, %03h expected (mask %03h)", what, value, start, cycle, expected, mask));
  endtask

  // The block's init flits from INIT entry to the return to RUN: a new
  // exchange number, the flag set, and the partner's new number in ack. When
  // the partner moves to an exchange of its own later on, that number follows.
  task automatic check_block_inits(string what, logic [7:0] old_x, logic [7:0] y, bit ack_may_move, longint first, longint last);
    int count;
    logic [7:0] number;
    bit flag_reported;
    bit ack_reported;
    count = 0;
    flag_reported = 0;
    ack_reported = 0;
    foreach (block_inits[index]) begin
      init_record_t record;
      record = block_inits[index];
      if (record.cycle < first || record.cycle > last) continue;
      if (count == 0) number = record.seq;
      if (record.seq == old_x) begin
        error($sformatf("%s: block init flit in cycle %0d (%s) carries exchange number %0d of the finished exchange, %0d cycles into the window from cycle %0d",
                        what, record.cycle, init_text(record), old_x, record.cycle - first, first));
        return;
      end
      if (record.seq != number) begin
        error($sformatf("%s: block exchange number changed from %0d to %0d in cycle %0d", what, number, record.seq, record.cycle));
        return;
      end
      if (!record.flag && !flag_reported) begin
        error($sformatf("%s: block init flit in cycle %0d (%s) has the flag clear, though it left RUN on a good init flit",
                        what, record.cycle, init_text(record)));
        flag_reported = 1;
      end
      if (record.ack != y && !(ack_may_move && count > 0 && record.ack == y + 8'd1) && !ack_reported) begin
        error($sformatf("%s: block init flit in cycle %0d (%s) has ack %0d, %0d expected from the flit that started the exchange",
                        what, record.cycle, init_text(record), record.ack, y));
        ack_reported = 1;
      end
      count++;
    end
    if (count == 0) error($sformatf("%s: no init flit from the block between cycles %0d and %0d", what, first, last));
  endtask

  // What follows a good init flit of a new exchange at the pins: INIT,
  // STATUS read there, the exchange done, and traffic again.
  task automatic new_exchange_checks(string what, logic [7:0] old_x, logic [7:0] y, bit ack_may_move);
    int waited;
    int falls_before;
    int rises_before;
    longint from;
    bit down;
    falls_before = falls;
    for (waited = 0; waited < 1000 && arrival < 0; waited++) cycles(1);
    if (arrival < 0) begin
      error($sformatf("%s: no init flit of a new exchange reached the block by cycle %0d", what, cycle));
      partner.receive_inject[FLIT_INIT] = 0;
      return;
    end

    for (waited = 0; waited < 300 && falls == falls_before; waited++) cycles(1);
    down = falls != falls_before;
    if (!down)
      error($sformatf("%s: tl_link_up still 1 in cycle %0d, %0d cycles after the init flit of a new exchange (seq %0d, flag %0b, ack %0d) reached the block in cycle %0d, X %0d",
                      what, cycle, cycle - arrival, flit_seq(arrival_flit), flit_flag(arrival_flit), flit_ack(arrival_flit), arrival, old_x));

    rises_before = rises;
    check_status(32'h004, 32'hF05, {what, ", in INIT"});
    if (down && rises != rises_before) error($sformatf("%s: the block was back in RUN before STATUS was read, in cycle %0d", what, rise_cycle));
    partner.receive_inject[FLIT_IDLE] = 0;

    for (waited = 0; waited < 4000 && !(tl_link_up === 1'b1 && partner.in_run); waited++) cycles(1);
    if (!(tl_link_up === 1'b1 && partner.in_run))
      error($sformatf("%s: link not back in RUN in cycle %0d, %0d cycles after the new exchange reached the block (tl_link_up %b, partner %s)",
                      what, cycle, cycle - arrival, tl_link_up, partner.in_run ? "in RUN" : "in INIT"));
    partner.receive_inject[FLIT_INIT] = 0;

    // Without INIT, answers to repeats that came just before the new exchange
    // are left out of the window.
    from = down ? fall_cycle + TX_LAG : arrival + 50;
    check_block_inits(what, old_x, y, ack_may_move, from, down && rises != rises_before ? rise_cycle : cycle);
    cycles(100);
    check_status(32'h005, 32'hF07, {what, ", back in RUN"});
    traffic({what, ", after the new exchange"});
  endtask

  // stimulus

  // The partner restarts with the number of its finished exchange. Its
  // exchange register advances as it enters INIT, so it is set one below.
  task automatic restart_same_number(string what);
    logic [7:0] x;
    logic [7:0] y;
    x = block_number;
    y = partner.exchange;
    arm(x, y);
    partner.run_delay_flits = 0;
    partner.receive_inject[FLIT_INIT] = HOLD_FLITS;
    partner.receive_inject[FLIT_IDLE] = 0;
    partner.exchange = y - 8'd1;
    partner.restart_request = 1;
    new_exchange_checks(what, x, y, 0);
  endtask

  task automatic restart_next_number(string what);
    logic [7:0] x;
    logic [7:0] y;
    x = block_number;
    y = partner.exchange + 8'd1;
    arm(x, partner.exchange);
    partner.run_delay_flits = 0;
    partner.receive_inject[FLIT_INIT] = HOLD_FLITS;
    partner.receive_inject[FLIT_IDLE] = 0;
    partner.restart_request = 1;
    new_exchange_checks(what, x, y, 0);
  endtask

  // An init flit with the partner's number and the flag set, but an ack that
  // is not our X, put into the partner's stream. When the partner is in RUN it
  // answers our new exchange with one of its own, and ack may move to it. A
  // partner still echoing is kept from entering RUN on its own count.
  task automatic wrong_ack(string what);
    logic [7:0] x;
    logic [7:0] y;
    bit partner_running;
    x = block_number;
    y = partner.exchange;
    partner_running = partner.in_run;
    arm(x, y);
    if (!partner_running) partner.run_countdown = 100000;
    partner.run_delay_flits = 0;
    partner.receive_inject[FLIT_INIT] = HOLD_FLITS;
    partner.push_flit(control_flit(KIND_INIT, y, x ^ 8'h80, 1'b1), FLIT_INIT, 0, 0, 0);
    new_exchange_checks(what, x, y, partner_running);
  endtask

  // A new exchange of the ordinary kind, after which the partner goes on
  // echoing for some 150 flits before its first idle. The block is in RUN
  // for all of that time and must answer those true repeats. The partner
  // would enter RUN on the block's first idle, so it loses them meanwhile.
  task automatic enter_run_before_idle(string what, bit keep_idles_lost);
    int falls_before;
    int rises_before;
    int inits_before;
    bit answered;
    longint rise;
    falls_before = falls;
    rises_before = rises;
    partner.run_delay_flits = 150;
    partner.receive_inject[FLIT_INIT] = 0;
    partner.receive_inject[FLIT_IDLE] = 1000000;
    partner.restart_request = 1;
    wait_cycles_for(1000, falls, falls_before);
    wait_cycles_for(3000, rises, rises_before);
    if (falls == falls_before || rises == rises_before) begin
      error($sformatf("%s: the ordinary new exchange did not take the link down and up again by cycle %0d", what, cycle));
      return;
    end
    rise = rise_cycle;
    if (partner.in_run) begin
      error($sformatf("%s: the partner was in RUN when the block entered RUN in cycle %0d, so no repeat comes before its first idle", what, rise));
      return;
    end
    arm(block_number, partner.exchange);

    answered = 0;
    for (int waited = 0; waited < 200 && !answered && falls == falls_before + 1; waited++) begin
      cycles(1);
      foreach (block_inits[index])
        if (block_inits[index].cycle > rise + TX_LAG && block_inits[index].link_up) answered = 1;
    end
    if (keep_idles_lost == 0) partner.receive_inject[FLIT_IDLE] = 0;
    if (falls != falls_before + 1)
      error($sformatf("%s: tl_link_up fell in cycle %0d on a true repeat (seq %0d, flag 1, ack %0d) before the partner's first idle",
                      what, fall_cycle, armed_y, armed_x));
    else if (!answered)
      error($sformatf("%s: no answer to the partner's repeats (seq %0d, flag 1, ack %0d) from cycle %0d to %0d, before its first idle",
                      what, armed_y, armed_x, rise, cycle));
    foreach (block_inits[index]) begin
      init_record_t record;
      record = block_inits[index];
      if (record.cycle <= rise + TX_LAG || !record.link_up) continue;
      if (record.seq != armed_x || !record.flag || record.ack != armed_y) begin
        error($sformatf("%s: block answer in cycle %0d is %s, seq %0d, flag 1 and ack %0d expected", what, record.cycle, init_text(record),
                        armed_x, armed_y));
        break;
      end
    end
  endtask

  // The partner still in its echoes, with enough of them left for the case
  task automatic check_before_idle(string what);
    if (partner.in_run || partner.run_countdown < 20 || run_flit_arrival >= 0)
      error($sformatf("%s: the partner is no longer before its first idle in cycle %0d (in RUN %0b, %0d echoes left)",
                      what, cycle, partner.in_run, partner.run_countdown));
  endtask

  // A true repeat after the partner's first idle, sent three times
  task automatic repeat_after_idle(string what);
    int falls_before;
    int inits_before;
    longint reached;
    for (int round = 0; round < 3; round++) begin
      arm(block_number, partner.exchange);
      falls_before = falls;
      inits_before = block_inits.size();
      partner.stray_init = 1;
      for (int waited = 0; waited < 500 && repeat_arrivals.size() == 0; waited++) cycles(1);
      if (repeat_arrivals.size() == 0) begin
        error($sformatf("%s: the repeat did not reach the block by cycle %0d", what, cycle));
        return;
      end
      reached = repeat_arrivals[0];
      cycles(400);
      if (falls != falls_before)
        error($sformatf("%s: tl_link_up fell in cycle %0d on a true repeat (seq %0d, flag 1, ack %0d) that reached the block in cycle %0d",
                        what, fall_cycle, armed_y, armed_x, reached));
      for (int index = inits_before; index < block_inits.size(); index++) begin
        error($sformatf("%s: block sent an init flit in cycle %0d (%s) after the partner's first idle, for the repeat that reached it in cycle %0d",
                        what, block_inits[index].cycle, init_text(block_inits[index]), reached));
        break;
      end
    end
  endtask

  // cases

  task automatic after_traffic(string what);
    traffic({what, ", before"});
    cycles(200);
  endtask

  task automatic run_case(string name);
    int falls_before;
    $display("bench: case %s from cycle %0d, X %0d, Y %0d", name, cycle, block_number, partner.exchange);
    case (name)
      "restart_after": begin
        after_traffic(name);
        restart_same_number(name);
      end
      "restart_before": begin
        enter_run_before_idle(name, 1);
        check_before_idle(name);
        restart_same_number(name);
      end
      "wrong_ack_after": begin
        after_traffic(name);
        wrong_ack(name);
      end
      "wrong_ack_before": begin
        enter_run_before_idle(name, 1);
        check_before_idle(name);
        wrong_ack(name);
      end
      "controls": begin
        enter_run_before_idle({name, ", repeat before the first idle"}, 0);
        falls_before = falls;
        for (int waited = 0; waited < 2000 && !partner.in_run; waited++) cycles(1);
        cycles(300);
        if (falls != falls_before)
          error($sformatf("%s: tl_link_up fell in cycle %0d on a true repeat or the partner's first idle, after the answer", name, fall_cycle));
        traffic({name, ", after the echoes"});
        repeat_after_idle({name, ", repeat after the first idle"});
        traffic({name, ", after the repeats"});
        restart_next_number({name, ", seq not Y"});
      end
      default: error($sformatf("unknown case %s", name));
    endcase
  endtask

  initial begin
    string which;
    string names[$];
    watchdog_ns = 400000.0;
    if (!$value$plusargs("case=%s", which)) which = "all";
    if (which == "all") names = '{"controls", "restart_after", "restart_before", "wrong_ack_after", "wrong_ack_before"};
    else names = '{which};
    bring_up();
    if (block_inits.size() == 0) error("no init flit from the block at bring-up");
    else if (block_number != partner.block_number)
      error($sformatf("block exchange number %0d on the lanes, the partner holds %0d", block_number, partner.block_number));

    foreach (names[index]) run_case(names[index]);

    $display("bench: %0d block init flits, %0d link falls, %0d flits judged good, %0d block answers seen by the partner",
             block_inits.size(), falls, tl.good_count, partner.block_answers);
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
