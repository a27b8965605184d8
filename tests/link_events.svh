// Damaged flits, retry requests and acknowledges of the host, and reads
// offered on tl_req, placed around a change of link state and checked at the
// ports. Included after boundary_cases.svh.

  // host events
  localparam int DAMAGED = 0;
  localparam int HOST_RETRY = 1;
  localparam int HOST_ACK = 2;
  localparam int EVENT_KINDS = 3;

  string host_event_names[EVENT_KINDS] = '{"damaged host flit", "host retry request", "host ack that frees entries"};

  // A host flit is placed by the cycle in which its last beat is at the rx
  // pins plus the delay from the pins to a change of state, which the bench
  // measures on the host's own flits that cause one. Position p then means
  // judged together with a flit that would have moved the link in cycle
  // boundary + p.
  int event_covered[EVENT_KINDS][2 * SPAN];
  bit event_needed[EVENT_KINDS][2 * SPAN];
  int pin_delay = -1;

  // reads first offered in the cycles before the fall of the link and before
  // the bad verdict of their own flit
  localparam int BEFORE_FALL = 0;
  localparam int BEFORE_BAD = 1;

  // A bad verdict reaches the port two cycles after its flit is judged, and
  // the judgment drops every beat of the failed flits not yet offered, so no
  // read of theirs is first offered in the last cycle before it. That
  // position is counted but not required.
  string offer_names[2] = '{"RUN to INIT", "bad verdict"};
  int offer_covered[2][SPAN + 1];
  bit offer_needed[2];
  int offer_last[2] = '{-1, -2};

  typedef struct {
    longint cycle;
    flit_class_t flit_class;
    bit good;
    logic [7:0] seq;
    logic [7:0] ack;
    bit frees;
  } host_flit_t;

  typedef struct {
    longint start;
    flit_class_t flit_class;
    logic [7:0] seq;
    logic [7:0] ack;
    bit link_down;
  } block_flit_t;

  typedef struct {
    longint cycle;
    logic [7:0] seq;
    bit good;
  } verdict_t;

  typedef struct {
    longint cycle;
    logic [7:0] seq;
    logic [6:0] index;
    int read_id;
  } offer_t;

  host_flit_t host_log[$];
  int damaged_judged = 0;
  block_flit_t block_log[$];
  verdict_t verdict_log[$];
  offer_t offer_log[$];

  // host flits at the pins
  logic [7:0] host_ack = 0;
  logic [7:0] host_exchange = 0;
  bit host_exchange_known = 0;
  longint exchange_arrival = -1;
  longint run_flit_arrival = -1;

  function automatic void log_host_flit(flit_t flit);
    host_flit_t item;
    item.cycle = cycle;
    item.flit_class = classify(flit);
    item.good = crc_good(flit) && !malformed_alone(flit);
    item.seq = flit_seq(flit);
    item.ack = flit_ack(flit);
    item.frees = 0;
    if (item.good && item.flit_class == FLIT_INIT) begin
      host_ack = 0;
      if (!host_exchange_known || item.seq != host_exchange) begin
        host_exchange = item.seq;
        host_exchange_known = 1;
        exchange_arrival = cycle;
        run_flit_arrival = -1;
      end
    end else if (item.good) begin
      if (run_flit_arrival < 0 && item.flit_class != FLIT_RETRY) run_flit_arrival = cycle;
      if (is_newer(item.ack, host_ack)) begin
        item.frees = 1;
        host_ack = item.ack;
      end
    end
    host_log.push_back(item);
  endfunction

  // block flits, by the cycle of their first beat
  byte unsigned event_bytes[$];
  longint event_starts[$];
  longint event_tx_bytes = 0;
  bit event_link_before = 0;
  int down_cycles = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      if (core_rst_n !== 1'b1 || pin_at_edge !== 1'b1) begin
        event_bytes.delete();
        event_starts.delete();
        event_tx_bytes = 0;
        down_cycles = 0;
      end else begin
        if (tl_link_up === 1'b1) down_cycles = 0;
        else down_cycles++;
        if (tx_valid === 1'b1) begin
          beat_t beat;
          beat = lanes_to_beat(tx_lanes);
          for (int j = 0; j < 32; j++) begin
            if ((event_tx_bytes + j) % 68 == 0) event_starts.push_back(down_cycles > 3 ? -cycle : cycle);
            event_bytes.push_back(beat[8 * j +: 8]);
          end
          event_tx_bytes += 32;
          while (event_bytes.size() >= 68) begin
            flit_t flit;
            block_flit_t item;
            longint start;
            for (int index = 0; index < 68; index++) flit[8 * index +: 8] = event_bytes.pop_front();
            start = event_starts.pop_front();
            item.start = start < 0 ? -start : start;
            item.link_down = start < 0;
            item.flit_class = classify(flit);
            item.seq = flit_seq(flit);
            item.ack = flit_ack(flit);
            block_log.push_back(item);

            // In INIT the block sends init flits only. A flit may still
            // start in the first three cycles after the fall, from the
            // transmit pipeline.
            if (item.link_down && item.flit_class != FLIT_INIT)
              error($sformatf("block flit of class %0d started in cycle %0d, after %0d cycles outside RUN", item.flit_class, item.start,
                              down_cycles));
          end
        end
      end
    end
  end

  // verdicts and first offers of read headers
  bit offer_waiting = 0;
  int offer_resolve[$];
  logic event_link_low = 1'b0;
  longint link_fall = -1;

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      foreach (offer_resolve[number]) offer_log[offer_resolve[number]].read_id = tl.index_read_id[offer_log[offer_resolve[number]].index];
      offer_resolve.delete();
      if (core_rst_n !== 1'b1 || pin_at_edge !== 1'b1) begin
        offer_waiting = 0;
        event_link_low = 1'b1;
        continue;
      end
      if (tl_link_up === 1'b0 && event_link_low === 1'b0) begin
        link_fall = cycle;
        if (exchange_arrival >= 0 && cycle - exchange_arrival < 60) pin_delay = int'(cycle - exchange_arrival);
      end
      event_link_low = tl_link_up !== 1'b1;
      if (tl_verdict_valid === 1'b1) verdict_log.push_back('{cycle, tl_verdict_seq, tl_verdict_good === 1'b1});
      if (tl_req_valid === 1'b1) begin
        for (int slot = 0; slot < 2; slot++) begin
          offer_t item;
          if (offer_waiting || !tl_req_slot_valid[slot] || tl_req_slot_kind[slot] || opcode(tl_req_data[128 * slot +: 128]) != OPCODE_MEM_RD) continue;
          item.cycle = cycle;
          item.seq = tl_req_seq;
          item.index = tl_req_slot_index[7 * slot +: 7];
          item.read_id = -1;
          offer_log.push_back(item);
          if (tl_req_ready === 1'b1) offer_resolve.push_back(offer_log.size() - 1);
        end
        if (offer_waiting && tl_req_ready === 1'b1)
          foreach (offer_log[number]) if (offer_log[number].read_id < 0 && offer_log[number].seq == tl_req_seq) offer_resolve.push_back(number);
        offer_waiting = tl_req_ready !== 1'b1;
      end else offer_waiting = 0;
    end
  end

  function automatic void clear_logs();
    host_log.delete();
    block_log.delete();
    verdict_log.delete();
    offer_log.delete();
  endfunction

  function automatic int place_of(longint arrival, int delay);
    return int'(arrival + delay - boundary);
  endfunction

  // A damaged protocol flit never gets a good verdict. The first verdict
  // for its number after it reached the pins is its own.
  function automatic void judge_damaged(string what);
    foreach (host_log[number]) begin
      host_flit_t item;
      item = host_log[number];
      if (item.good || item.flit_class != FLIT_PROTOCOL) continue;
      damaged_judged++;
      foreach (verdict_log[index]) begin
        if (verdict_log[index].cycle <= item.cycle || verdict_log[index].seq != item.seq) continue;
        if (verdict_log[index].good) error($sformatf("%s: damaged flit %0d at the pins in cycle %0d judged good in cycle %0d", what, item.seq, item.cycle,
                                                    verdict_log[index].cycle));
        break;
      end
    end
  endfunction

  // What each host flit near the boundary was, and what followed it. Retry
  // requests of the block come from damaged flits judged in RUN.
  function automatic void judge_host_events(string what, int delay, int retry_window);
    bit to_run;
    longint first_damage_run;
    longint first_retry;
    to_run = retry_window > 0;
    first_damage_run = -1;
    judge_damaged(what);
    foreach (host_log[number]) begin
      host_flit_t item;
      int position;
      item = host_log[number];
      position = place_of(item.cycle, delay);
      if (position >= -SPAN && position < SPAN) begin
        if (!item.good) event_covered[DAMAGED][position + SPAN]++;
        if (item.good && item.flit_class == FLIT_RETRY) event_covered[HOST_RETRY][position + SPAN]++;
        if (item.frees) event_covered[HOST_ACK][position + SPAN]++;
        $display("bench: %s, host flit of class %0d%s%s at position %0d", what, item.flit_class, item.good ? "" : ", damaged",
                 item.frees ? $sformatf(", ack %0d", item.ack) : "", position);
      end
      if (to_run && !item.good && position >= 0 && position < 40 && first_damage_run < 0) first_damage_run = item.cycle + delay;
    end
    if (!to_run) return;
    first_retry = -1;
    foreach (block_log[number])
      if (block_log[number].flit_class == FLIT_RETRY && block_log[number].start >= boundary && first_retry < 0) first_retry = block_log[number].start;
    if (first_retry >= 0 && first_retry < boundary + retry_window + 2 * SPAN && (first_damage_run < 0 || first_retry < first_damage_run + 2))
      error($sformatf("%s: retry request of the block started in cycle %0d (position %0d) with no damaged flit judged in RUN before it", what,
                      first_retry, int'(first_retry - boundary)));
    if (first_damage_run >= 0 && first_damage_run < boundary + SPAN && (first_retry < 0 || first_retry > first_damage_run + retry_window))
      error($sformatf("%s: damaged flit judged in RUN at position %0d, and no retry request of the block followed it", what,
                      int'(first_damage_run - boundary)));
  endfunction

  // Reads first offered in the cycles before the fall of the link or before
  // the bad verdict of their own flit end cancelled. The check of the round
  // then sees that their answers are dropped and their entries freed.
  function automatic void judge_offers(string what, longint fall);
    foreach (offer_log[number]) begin
      offer_t item;
      int position;
      bit counted;
      item = offer_log[number];
      counted = 0;
      position = fall >= 0 ? int'(item.cycle - fall) : -100;
      if (position >= -SPAN && position <= 0 && offer_needed[BEFORE_FALL]) begin
        offer_covered[BEFORE_FALL][position + SPAN]++;
        counted = 1;
      end
      // before the first bad verdict that follows, its own flit's or an
      // earlier one's, when its own flit is not judged good before that
      foreach (verdict_log[index]) begin
        if (verdict_log[index].cycle < item.cycle) continue;
        if (verdict_log[index].good && verdict_log[index].seq == item.seq) break;
        if (verdict_log[index].good) continue;
        position = int'(item.cycle - verdict_log[index].cycle);
        if (position >= -SPAN && offer_needed[BEFORE_BAD]) begin
          offer_covered[BEFORE_BAD][position + SPAN]++;
          counted = 1;
        end
        break;
      end
      if (!counted) continue;
      if (item.read_id < 0) error($sformatf("%s: read of flit %0d offered in cycle %0d never transferred", what, item.seq, item.cycle));
      else if (model.read_state[item.read_id] != READ_CANCELLED)
        error($sformatf("%s: read of flit %0d offered in cycle %0d is not cancelled", what, item.seq, item.cycle));
      else $display("bench: %s, read of flit %0d in entry %0d offered in cycle %0d, cancelled", what, item.seq, item.index, item.cycle);
    end
  endfunction

  function automatic int events_missing(int kind);
    int count;
    count = 0;
    for (int position = 0; position < 2 * SPAN; position++) if (event_needed[kind][position] && event_covered[kind][position] == 0) count++;
    return count;
  endfunction

  function automatic int offers_missing(int which);
    int count;
    count = 0;
    if (!offer_needed[which]) return 0;
    for (int position = 0; position <= SPAN + offer_last[which]; position++) if (offer_covered[which][position] == 0) count++;
    return count;
  endfunction

  function automatic bit events_covered();
    for (int kind = 0; kind < EVENT_KINDS; kind++) if (events_missing(kind) != 0) return 0;
    return offers_missing(BEFORE_FALL) + offers_missing(BEFORE_BAD) == 0;
  endfunction

  function automatic void report_host_events(string what);
    string line;
    string needed;
    for (int kind = 0; kind < EVENT_KINDS; kind++) begin
      line = "";
      needed = "";
      for (int position = 0; position < 2 * SPAN; position++) begin
        line = {line, $sformatf(" %0d", event_covered[kind][position])};
        if (event_needed[kind][position]) needed = {needed, $sformatf(" %0d", position - SPAN)};
      end
      $display("bench: %s, %s at positions -%0d to %0d:%s (required:%s)", what, host_event_names[kind], SPAN, SPAN - 1, line,
               needed == "" ? " none" : needed);
      if (events_missing(kind) != 0) error($sformatf("%s: %0d required positions without a %s", what, events_missing(kind), host_event_names[kind]));
    end
    for (int which = 0; which < 2; which++) begin
      if (!offer_needed[which]) continue;
      line = "";
      for (int position = 0; position <= SPAN; position++) line = {line, $sformatf(" %0d", offer_covered[which][position])};
      $display("bench: %s, reads first offered at positions -%0d to 0 before %s:%s (required -%0d to %0d)", what, SPAN, offer_names[which], line, SPAN,
               offer_last[which]);
      if (offers_missing(which) != 0) error($sformatf("%s: %0d positions before %s without a read", what, offers_missing(which), offer_names[which]));
    end
  endfunction

  // host actions, each taking effect in the next flit the host puts out

  task automatic next_host_flit();
    longint pushed;
    pushed = partner.bytes_pushed;
    while (partner.bytes_pushed == pushed) @(negedge rx_clk);
  endtask

  task automatic host_event(int kind);
    case (kind)
      DAMAGED: begin
        partner.inject_damage = DAMAGE_CRC;
        partner.inject_count[FLIT_IDLE] = 1;
        while (partner.inject_count[FLIT_IDLE] != 0) @(negedge rx_clk);
      end
      HOST_RETRY: begin
        int sent;
        sent = partner.retries_sent;
        partner.retry_pending = 1;
        while (partner.retries_sent == sent) @(negedge rx_clk);
      end
      default: begin
        partner.freeze_ack = 0;
        next_host_flit();
      end
    endcase
  endtask

  // Protocol flits of ours that the host holds unacknowledged, for a retry
  // request that replays them or an ack that frees them.
  task automatic hold_acks(int count);
    int waited;
    partner.frozen_ack = partner.expected;
    partner.freeze_ack = 1;
    for (int number = 0; number < 3 * count; number++) begin
      tl.out_slots.push_back(credit_header());
      tl.out_is_header.push_back(1);
      tl.out_index.push_back(-1);
      tl.out_read_id.push_back(-1);
      tl.out_invalid.push_back(0);
    end
    for (waited = 0; waited < 400 && partner.highest_next - partner.frozen_ack < 8'(count); waited++) cycles(1);
    if (waited >= 400) error("our protocol flits did not reach the host");
  endtask

  function automatic bit is_kind(host_flit_t item, int kind);
    case (kind)
      DAMAGED: return !item.good;
      HOST_RETRY: return item.good && item.flit_class == FLIT_RETRY;
      default: return item.frees;
    endcase
  endfunction

  // The cycle in which the next host flit of a kind reaches the pins, from
  // place in the log on
  task automatic arrival_of(int kind, int from, output longint arrival);
    arrival = -1;
    for (int waited = 0; waited < 200 && arrival < 0; waited++) begin
      for (int number = from; number < host_log.size(); number++)
        if (is_kind(host_log[number], kind)) begin
          arrival = host_log[number].cycle;
          break;
        end
      if (arrival < 0) cycles(1);
    end
    if (arrival < 0) error($sformatf("no %s reached the pins", host_event_names[kind]));
  endtask
