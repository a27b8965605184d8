// Host link partner: sends flits to the block on rx_clk and takes its flits on core_clk
module cxl_llr_partner
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;
(
  input  logic   rx_clk,
  input  logic   core_clk,
  input  logic   core_in_reset,
  input  logic   block_link_up,
  output logic   rx_valid,
  output lanes_t rx_lanes,
  input  logic   tx_valid,
  input  lanes_t tx_lanes
);

  link_reference model;

  // knobs set by the test
  bit send_enable = 0;
  // beats still to send before rx_valid stays low, or -1 for no limit
  int beats_left = -1;
  // slot limits of the next flits, -1 for an idle flit
  int planned[$];
  realtime rx_half_period = 0.5;
  int hole_percent = 0;
  int read_percent = 50;
  int other_percent = 0;
  bit all_reads = 0;
  int request_budget = 0;
  int flit_slot_limit = 3;
  int empty_flit_percent = 0;
  int slot_hole_percent = 0;
  bit empty_middle_slot = 0;
  int host_retry_timeout = 400;
  bit ignore_retry = 0;
  bit restart_request = 0;
  bit stray_init = 0;
  int replay_idle_percent = 0;
  int replay_delay = 0;
  bit hold_stale_init = 0;
  int stale_init_copies = 24;
  // echoes sent after the exchange is confirmed, before we enter RUN
  int run_delay_flits = 0;
  bit drop_block_echoes = 0;
  // the oldest unacknowledged flit, damaged and at once again whole
  bit damaged_pair = 0;
  // the next new protocol flit starts a beat
  bit align_next = 0;
  int window_limit = 64;
  bit debug = 0;
  int reset_grace = 4;

  // damage on the way to the block
  int inject_count[5];
  damage_t inject_damage = DAMAGE_CRC;
  bit inject_line_end = 0;
  bit inject_with_read = 0;
  int inject_min_seq = -1;

  // damage seen by our own receiver
  int receive_inject[5];
  int receive_inject_seq = -1;
  bit receive_inject_replay = 0;

  // acknowledges held back, to fill the block's replay buffer
  bit freeze_ack = 0;
  logic [7:0] frozen_ack = 0;

  // link state and init exchange
  bit in_run = 0;
  bit got_init = 0;
  bit confirmed = 0;
  bit sent_echo = 0;
  int run_countdown = -1;
  bit mark_first_run_flit = 0;
  bit block_heard = 0;
  bit answer_pending = 0;
  logic [7:0] exchange = 0;
  logic [7:0] block_number = 0;
  // our last few exchange numbers, which the block may still echo
  logic [7:0] own_numbers[$];

  // the init flit of a finished exchange, held back across a core reset of the block
  flit_t stale_init;
  int stale_pending = 0;
  int stale_at_pins = 0;

  // what the block's init flits have shown
  bit block_new_exchange = 1;
  bit block_exchange_known = 0;
  bit block_flag_required = 0;
  bit block_flag_seen = 0;
  bit block_was_up = 0;
  bit block_in_run = 0;
  int block_answers = 0;
  longint link_rise_cycle = 0;
  logic [7:0] block_exchange = 0;
  int block_exchanges = 0;
  logic [7:0] echoes_at_pins[$];
  bit link_was_up = 0;

  // transmit side
  byte unsigned stream[$];
  longint bytes_pushed = 0;
  longint bytes_popped = 0;
  logic [7:0] next_seq = 0;
  logic [7:0] oldest = 0;
  logic [7:0] replay_pointer = 0;
  logic [7:0] wire_next = 0;
  longint replay_hold_until = 0;
  bit replaying = 0;
  bit needless_replay = 0;
  bit retry_pending = 0;
  flit_t replay_flits[256];
  // stream position of the last byte of each number's first send
  longint first_last_byte[256];
  slot_t pending_slots[$];
  logic [1:0] pending_formats[$];
  logic [15:0] next_tag = 16'h0100;
  logic [15:0] reuse_tags[$];
  bit mix_bag[$];

  typedef struct {
    longint last_byte;
    int flit_class;
    logic [7:0] seq;
    logic [7:0] ack;
    bit flag;
    bit stale;
    bit first_after_delay;
    bit first_send;
    bit damaged;
    realtime pin_time;
  } sent_record_t;

  sent_record_t in_stream[$];
  sent_record_t at_pins[$];

  // receive side
  logic [7:0] expected = 0;
  bit discarding = 0;
  int retry_timer = 0;
  int receive_owed = 0;
  int send_owed = 0;
  byte unsigned received[$];
  longint received_bytes = 0;
  longint flit_start_cycle[$];
  logic [7:0] highest_next = 0;
  logic [7:0] block_wire_next = 0;

  int reset_cycles = 0;

  // Transmit cadence. The bench logs every legal value that it writes to TX_CADENCE with the
  // times at which the write started and ended, and each hresetn assertion as a 0 that holds
  // at once. The register takes a written value in some cycle between those two times.
  typedef struct {
    int beats;
    int window;
    realtime start;
    realtime done;
    bit cancelled;
    // above the PHY's rate, as the bench has announced
    bit over_rate;
    bit from_reset;
    realtime quiet_after;
  } cadence_entry_t;

  // One course of the transmitter that agrees with every cycle seen so far: its phase, the
  // cadence in force and the log entry it came from. After a core reset wait_cycles counts
  // the cycles before the pattern starts, and is -1 once it has.
  typedef struct {
    int phase;
    int beats;
    int window;
    int entry;
    int wait_cycles;
    longint started;
  } cadence_state_t;

  // A written value must be in force at the first start of the pattern that comes this many
  // cycles after its write ended. The pattern starts within START_LIMIT cycles of the core
  // domain's release.
  localparam int CADENCE_SLACK = 4;
  localparam int START_LIMIT = 8;
  localparam int HISTORY = 512;

  cadence_entry_t cadence_log[$];
  cadence_state_t cadence_states[$];
  bit cadence_check = 1;
  bit over_rate_allowed = 0;
  int period_ps = 889;
  longint beats_seen = 0;
  // the cycle in which the pattern last started, while only one course remains
  longint pattern_start_cycle = -1;
  int pattern_window = 0;

  // beats and the highest cadence that may be in force, over the last HISTORY cycles
  bit beat_history[HISTORY];
  int ratio_beats[HISTORY];
  int ratio_window[HISTORY];
  bit over_rate_history[HISTORY];
  int history_position = 0;
  longint history_length = 0;
  int span = 20;
  longint span_cycle = 0;

  // counters and measurements
  longint core_cycle = 0;
  int errors = 0;
  int retry_flits_seen = 0;
  int stale_acks = 0;
  int retries_sent = 0;
  int retries_sent_good = 0;
  int retries_with_replay = 0;
  int damaged_at_pins = 0;
  int first_sends = 0;
  int init_entries = 0;
  int protocol_sent = 0;
  longint sent_pin_cycle[256];
  longint window_start = 0;
  longint window_end = 0;
  int window_first_sends = 0;
  longint ack_latency_sum = 0;
  int ack_latency_count = 0;
  int ack_latency_max = 0;
  longint failure_pin_cycle[$];
  longint retry_latency_pins[$];
  longint retry_failure_cycle[$];
  longint last_retry_cycle = 0;
  longint retry_gaps[$];
  logic [7:0] retry_acks[$];
  longint retry_cycles[$];

  initial begin
    for (int index = 0; index < 5; index++) begin
      inject_count[index] = 0;
      receive_inject[index] = 0;
    end
    for (int seq = 0; seq < 256; seq++) begin
      sent_pin_cycle[seq] = 0;
      replay_flits[seq] = '0;
    end
    stale_init = '0;
    cadence_log.push_back('{0, 0, 0.0, 0.0, 0, 0, 1, 0.0});
    cadence_states.push_back('{0, 0, 0, 0, 0, -1});
    for (int index = 0; index < HISTORY; index++) begin
      beat_history[index] = 0;
      ratio_beats[index] = 0;
      ratio_window[index] = 1;
      over_rate_history[index] = 0;
    end
  end

  function void error(string text);
    errors++;
    if (errors <= 20) $display("BENCH ERROR %0.3f ns: partner: %s", $realtime, text);
  endfunction

  // link state changes

  function void enter_run();
    in_run = 1;
    next_seq = 0;
    oldest = 0;
    expected = 0;
    replay_pointer = 0;
    wire_next = 0;
    replaying = 0;
    retry_pending = 0;
    discarding = 0;
    receive_owed = 0;
    highest_next = 0;
    block_wire_next = 0;
    block_heard = 0;
    answer_pending = 0;
  endfunction

  // The exchange number has no reset, so the first one comes from the seed.
  function void first_exchange(logic [7:0] number);
    exchange = number;
    own_numbers.delete();
    own_numbers.push_back(number);
  endfunction

  // A new exchange. From RUN the block's number is known at once and our flag is set.
  function void enter_init(bit known, logic [7:0] number);
    in_run = 0;
    init_entries++;
    exchange++;
    own_numbers.push_back(exchange);
    if (own_numbers.size() > 4) void'(own_numbers.pop_front());
    got_init = known;
    block_number = number;
    confirmed = 0;
    sent_echo = 0;
    run_countdown = -1;
    replaying = 0;
    retry_pending = 0;
    discarding = 0;
    expected = 0;
    pending_slots.delete();
    pending_formats.delete();
    send_owed = 0;
    model.host_restarted();
  endfunction

  // requests

  function logic [15:0] free_tag();
    logic [15:0] value;
    if (reuse_tags.size() > 0) return reuse_tags.pop_front();
    value = next_tag;
    while (model.tag_busy(value)) value++;
    next_tag = value + 16'd1;
    return value;
  endfunction

  // Reads and writes come in shuffled groups of ten, so the mix holds over short windows.
  function bit next_is_read();
    if (mix_bag.size() == 0) begin
      for (int index = 0; index < 10; index++) mix_bag.push_back(index < read_percent / 10);
      mix_bag.shuffle();
    end
    return mix_bag.pop_front();
  endfunction

  function void make_transaction();
    transaction item;
    slot_t header;
    logic [3:0] code;
    item = new();
    if (all_reads) code = OPCODE_MEM_RD;
    else if ($urandom_range(99) < other_percent) code = OPCODE_CREDIT;
    else if (next_is_read()) code = OPCODE_MEM_RD;
    else code = OPCODE_MEM_WR;
    header = {$urandom(), $urandom(), $urandom(), $urandom()};
    header[3:0] = code;
    header[19:4] = free_tag();
    item.header = header;
    item.is_read = code == OPCODE_MEM_RD;
    item.is_write = code == OPCODE_MEM_WR;
    pending_slots.push_back(header);
    pending_formats.push_back(FORMAT_HEADER);
    if (item.is_write) begin
      for (int chunk = 0; chunk < 4; chunk++) begin
        item.data[chunk] = {$urandom(), $urandom(), $urandom(), $urandom()};
        pending_slots.push_back(item.data[chunk]);
        pending_formats.push_back(FORMAT_DATA);
      end
    end
    model.add_transaction(item);
    if (request_budget > 0) request_budget--;
  endfunction

  function void refill();
    while (pending_slots.size() < 6 && request_budget != 0) make_transaction();
  endfunction

  // transmit

  function flit_t damage(flit_t flit, flit_class_t flit_class);
    int bit_index;
    case (inject_damage)
      DAMAGE_CRC: bit_index = 528 + $urandom_range(15);
      DAMAGE_HEADER: bit_index = $urandom_range(143);
      DAMAGE_PAYLOAD: bit_index = 144 + $urandom_range(383);
      default: bit_index = -1;
    endcase
    if (bit_index >= 0) begin
      flit[bit_index] = !flit[bit_index];
      return flit;
    end

    // A header slot turned into data or the other way round always breaks the line rule.
    if (inject_damage == DAMAGE_LINE && flit_class == FLIT_PROTOCOL) begin
      int slots[$];
      for (int slot = 0; slot < 3; slot++) if (flit[40 + 2 * slot +: 2] != FORMAT_EMPTY) slots.push_back(slot);
      if (slots.size() > 0) begin
        slots.shuffle();
        flit[40 + 2 * slots[0] +: 2] = ~flit[40 + 2 * slots[0] +: 2];
        return seal(flit);
      end
    end

    // Malformed with a good CRC: an unknown ID, a reserved format, a protocol flit with a
    // control kind, a slot in a control flit, or a slot changed between header and data,
    // which breaks the line rule.
    case ($urandom_range(3))
      0: flit[15:0] = 16'hA5A5;
      1: begin
        if (flit_class == FLIT_PROTOCOL) flit[40 + 2 * $urandom_range(2) +: 2] = 2'd3;
        else flit[33:32] = 2'd3;
      end
      2: begin
        if (flit_class == FLIT_PROTOCOL) flit[32] = 1'b1;
        else flit[40 + 2 * $urandom_range(2) +: 2] = FORMAT_HEADER;
      end
      default: begin
        int slot;
        slot = $urandom_range(2);
        if (flit_class == FLIT_PROTOCOL && flit[40 + 2 * slot +: 2] != FORMAT_EMPTY) flit[40 + 2 * slot +: 2] = ~flit[40 + 2 * slot +: 2];
        else if (flit_class == FLIT_PROTOCOL) flit[40 + 2 * slot +: 2] = 2'd3;
        else flit[33:32] = 2'd3;
      end
    endcase
    return seal(flit);
  endfunction

  function bit wants_damage(flit_class_t flit_class, flit_t flit, bit first_send);
    bit starts_with_data;
    bit has_read;
    if (inject_count[flit_class] == 0) return 0;
    if (flit_class != FLIT_PROTOCOL) return 1;
    if (!first_send) return 0;
    if (inject_min_seq >= 0 && flit_seq(flit) < inject_min_seq[7:0]) return 0;
    starts_with_data = slot_format(flit, 1) == FORMAT_DATA;
    has_read = 0;
    for (int slot = 1; slot <= 3; slot++)
      if (slot_format(flit, slot) == FORMAT_HEADER && opcode(flit_slot(flit, slot)) == OPCODE_MEM_RD) has_read = 1;
    if (inject_line_end && !(starts_with_data && send_owed == 0)) return 0;
    if (inject_with_read && !has_read) return 0;
    return 1;
  endfunction

  function flit_t new_protocol_flit(int slot_limit);
    logic [1:0] formats[3];
    slot_t slots[3];
    flit_t flit;
    int owed;
    for (int slot = 0; slot < 3; slot++) begin
      formats[slot] = FORMAT_EMPTY;
      slots[slot] = '0;
      if (slot < slot_limit && pending_slots.size() > 0 && !(slot_hole_percent > 0 && $urandom_range(99) < slot_hole_percent)
          && !(empty_middle_slot && slot == 1)) begin
        formats[slot] = pending_formats.pop_front();
        slots[slot] = pending_slots.pop_front();
      end
    end
    flit = protocol_flit(next_seq, formats, slots);
    owed = send_owed;
    void'(breaks_line_rule(flit, OPCODE_MEM_WR, owed));
    send_owed = owed;
    return flit;
  endfunction

  // A new protocol flit takes the next number and goes into the replay buffer.
  function flit_t first_send_flit(int slot_limit);
    flit_t flit;
    flit = new_protocol_flit(slot_limit);
    replay_flits[next_seq] = flit;
    model.host_flit_sent(next_seq, flit);
    first_last_byte[next_seq] = bytes_pushed + 67;
    next_seq++;
    wire_next = next_seq;
    protocol_sent++;
    return seal(set_ack(flit, ack_to_send()));
  endfunction

  function void push_flit(flit_t flit, flit_class_t flit_class, bit first_send, bit damaged, bit stale);
    sent_record_t record;
    for (int index = 0; index < 68; index++) stream.push_back(flit[8 * index +: 8]);
    record.last_byte = bytes_pushed + 67;
    record.flit_class = flit_class;
    record.seq = flit_seq(flit);
    record.ack = flit_ack(flit);
    record.flag = flit_flag(flit);
    record.stale = stale;
    record.first_after_delay = mark_first_run_flit && flit_class != FLIT_INIT;
    if (record.first_after_delay) mark_first_run_flit = 0;
    record.first_send = first_send;
    record.damaged = damaged;
    record.pin_time = 0;
    in_stream.push_back(record);
    bytes_pushed += 68;
  endfunction

  function logic [7:0] ack_to_send();
    return freeze_ack ? frozen_ack : expected;
  endfunction

  // Send accepted flits again from count flits back, as a host that replays needlessly.
  function void replay_accepted(int count);
    replay_pointer = next_seq - 8'(count);
    replaying = 1;
    needless_replay = 1;
  endfunction

  task automatic send_next_flit();
    flit_t flit;
    flit_class_t flit_class;
    bit first_send;
    bit damaged;
    bit run_after;
    bit stale;
    logic [7:0] in_flight;
    first_send = 0;
    run_after = 0;
    stale = 0;
    if (restart_request) begin
      restart_request = 0;
      enter_init(0, 8'd0);
    end
    if (stale_pending > 0) begin
      flit = stale_init;
      flit_class = FLIT_INIT;
      stale = 1;
      stale_pending--;
    end else if (!in_run) begin
      flit = control_flit(KIND_INIT, exchange, got_init ? block_number : 8'd0, got_init);
      flit_class = FLIT_INIT;
      if (got_init) begin
        sent_echo = 1;
        if (confirmed && run_countdown < 0) run_countdown = run_delay_flits;
        if (run_countdown == 0) run_after = 1;
        else if (run_countdown > 0) run_countdown--;
      end
    end else if (stray_init) begin
      flit = control_flit(KIND_INIT, exchange, block_number, 1'b1);
      flit_class = FLIT_INIT;
      stray_init = 0;
    end else if (retry_pending) begin
      flit = control_flit(KIND_RETRY, 8'd0, ack_to_send(), 1'b0);
      flit_class = FLIT_RETRY;
      retry_pending = 0;
      retries_sent++;
      retry_timer = host_retry_timeout;
    end else if (answer_pending) begin
      flit = control_flit(KIND_INIT, exchange, block_number, 1'b1);
      flit_class = FLIT_INIT;
      answer_pending = 0;

    // The damaged copy starts 28 bytes into a beat, so the whole one ends three beats after it.
    end else if (damaged_pair && bytes_pushed % 32 != 28) begin
      flit = control_flit(KIND_IDLE, wire_next, ack_to_send(), 1'b0);
      flit_class = FLIT_IDLE;
    end else if (damaged_pair) begin
      flit = seal(set_ack(replay_flits[oldest], ack_to_send()));
      flit_class = FLIT_PROTOCOL;
      inject_damage = DAMAGE_PAYLOAD;
      push_flit(damage(flit, flit_class), flit_class, 0, 1, 0);
      damaged_pair = 0;
    end else if (replaying && (core_cycle < replay_hold_until || $urandom_range(99) < replay_idle_percent)) begin
      flit = control_flit(KIND_IDLE, wire_next, ack_to_send(), 1'b0);
      flit_class = FLIT_IDLE;
    end else if (replaying) begin
      flit = seal(set_ack(replay_flits[replay_pointer], ack_to_send()));
      flit_class = FLIT_PROTOCOL;
      replay_pointer++;
      wire_next = replay_pointer;
      if (replay_pointer == next_seq) begin
        replaying = 0;
        needless_replay = 0;
      end
    end else if (planned.size() > 0 && planned[0] < 0) begin
      void'(planned.pop_front());
      flit = control_flit(KIND_IDLE, wire_next, ack_to_send(), 1'b0);
      flit_class = FLIT_IDLE;
    end else if (planned.size() > 0) begin
      refill();
      flit = first_send_flit(planned.pop_front());
      flit_class = FLIT_PROTOCOL;
      first_send = 1;
    end else begin
      refill();
      in_flight = next_seq - oldest;
      if (pending_slots.size() > 0 || request_budget != 0 && $urandom_range(99) < empty_flit_percent) begin
        if (int'(in_flight) < window_limit && !(align_next && bytes_pushed % 32 != 0)) begin
          align_next = 0;
          flit = first_send_flit($urandom_range(99) < empty_flit_percent ? 0 : flit_slot_limit);
          flit_class = FLIT_PROTOCOL;
          first_send = 1;
        end else begin
          flit = control_flit(KIND_IDLE, wire_next, ack_to_send(), 1'b0);
          flit_class = FLIT_IDLE;
        end
      end else begin
        flit = control_flit(KIND_IDLE, wire_next, ack_to_send(), 1'b0);
        flit_class = FLIT_IDLE;
      end
    end
    damaged = wants_damage(flit_class, flit, first_send);
    if (damaged) begin
      inject_count[flit_class]--;
      flit = damage(flit, flit_class);
    end
    if (flit_class == FLIT_RETRY && !damaged) begin
      retries_sent_good++;
      if (flit_ack(flit) != highest_next) retries_with_replay++;
    end
    if (debug) $display("DEBUG %0t host sends class %0d seq %0d ack %0d%s", $realtime, flit_class, flit_seq(flit), flit_ack(flit), damaged ? " damaged" : "");
    push_flit(flit, flit_class, first_send, damaged, stale);
    if (run_after) begin
      enter_run();
      mark_first_run_flit = run_delay_flits > 0;
    end
  endtask

  always @(negedge rx_clk) begin
    beat_t beat;
    if (!send_enable || beats_left == 0) begin
      rx_valid <= 1'b0;
      rx_lanes <= '0;
    end else if (hole_percent > 0 && $urandom_range(99) < hole_percent) begin
      rx_valid <= 1'b0;
      rx_lanes <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    end else begin
      while (stream.size() < 32) send_next_flit();
      for (int j = 0; j < 32; j++) beat[8 * j +: 8] = stream.pop_front();
      bytes_popped += 32;
      while (in_stream.size() > 0 && in_stream[0].last_byte < bytes_popped) begin
        sent_record_t record;
        record = in_stream.pop_front();
        record.pin_time = $realtime + rx_half_period;
        at_pins.push_back(record);
      end
      rx_lanes <= beat_to_lanes(beat);
      rx_valid <= 1'b1;
      if (beats_left > 0) beats_left--;
    end
  end

  // transmit cadence

  // Checks from now on, with no history from the time they were off
  function automatic void start_cadence_check();
    cadence_check = 1;
    history_length = 0;
  endfunction

  // Start of a write of TX_CADENCE. Returns its log entry, or -1 for a value the register ignores.
  function automatic int cadence_write_start(logic [31:0] value);
    cadence_entry_t entry;
    if (!model.cadence_legal(value)) return -1;
    entry.beats = value[7:0];
    entry.window = value[15:8];
    entry.start = $realtime;
    entry.done = -1.0;
    entry.cancelled = 0;
    entry.over_rate = entry.beats * 1000 > entry.window * period_ps;
    entry.from_reset = 0;
    entry.quiet_after = 0.0;
    if (entry.over_rate && !over_rate_allowed) begin
      error($sformatf("the bench writes %0d of %0d, above the PHY's rate", entry.beats, entry.window));
      entry.over_rate = 0;
    end
    cadence_log.push_back(entry);
    return cadence_log.size() - 1;
  endfunction

  // The longest window that may still be running, in cycles
  function automatic int longest_window();
    int longest;
    longest = 0;
    foreach (cadence_states[index]) if (cadence_states[index].window > longest) longest = cadence_states[index].window;
    foreach (cadence_log[index])
      if (cadence_log[index].done < 0 && !cadence_log[index].cancelled && cadence_log[index].window > longest) longest = cadence_log[index].window;
    return longest;
  endfunction

  function automatic realtime quiet_time();
    return $realtime + 0.001 * period_ps * (longest_window() + CADENCE_SLACK + 2);
  endfunction

  // End of that write. One that ended with ERROR never happened.
  function automatic void cadence_write_end(int index, bit failed);
    if (index < 0) return;
    if (failed) cadence_log[index].cancelled = 1;
    else begin
      cadence_log[index].done = $realtime;
      cadence_log[index].quiet_after = quiet_time();
    end
  endfunction

  // hresetn: the register holds 0 from now on
  function automatic void cadence_cleared();
    cadence_entry_t entry;
    entry.beats = 0;
    entry.window = 0;
    entry.start = $realtime;
    entry.done = $realtime;
    entry.cancelled = 0;
    entry.over_rate = 0;
    entry.from_reset = 1;
    entry.quiet_after = quiet_time();
    cadence_log.push_back(entry);
  endfunction

  // newest entry that the register must hold by now, and the newest it may hold
  function automatic int cadence_must();
    for (int index = cadence_log.size() - 1; index > 0; index--)
      if (!cadence_log[index].cancelled && cadence_log[index].done >= 0 && cadence_log[index].done + 0.001 * period_ps * CADENCE_SLACK <= $realtime)
        return index;
    return 0;
  endfunction

  function automatic int cadence_newest();
    for (int index = cadence_log.size() - 1; index > 0; index--) if (!cadence_log[index].cancelled) return index;
    return 0;
  endfunction

  function automatic void add_state(ref cadence_state_t states[$], input cadence_state_t state);
    foreach (states[index])
      if (states[index].phase == state.phase && states[index].beats == state.beats && states[index].window == state.window
          && states[index].entry == state.entry && states[index].wait_cycles == state.wait_cycles) return;
    states.push_back(state);
  endfunction

  // One cycle of a course: it survives if it gives the beat that was seen.
  function automatic void try_state(ref cadence_state_t states[$], input cadence_state_t state, input bit valid);
    if (state.phase == 0) state.started = core_cycle;
    if (model.cadence_step(state.beats, state.window, state.phase) == valid) add_state(states, state);
  endfunction

  // At each start of the pattern a course takes any value that the register may hold.
  function automatic void cadence_cycle(bit valid);
    cadence_state_t next[$];
    cadence_state_t state;
    cadence_state_t held;
    int must;
    int newest;
    int last;
    must = cadence_must();
    newest = cadence_newest();
    foreach (cadence_states[index]) begin
      state = cadence_states[index];
      if (cadence_log[state.entry].cancelled) continue;
      if (state.wait_cycles >= 0) begin
        if (state.wait_cycles < START_LIMIT && !valid) begin
          held = state;
          held.wait_cycles++;
          add_state(next, held);
        end
        state.wait_cycles = -1;
        state.phase = 0;
      end
      if (state.phase != 0) try_state(next, state, valid);
      else begin
        for (int entry = state.entry > must ? state.entry : must; entry <= newest; entry++) begin
          if (cadence_log[entry].cancelled) continue;
          state.beats = cadence_log[entry].beats;
          state.window = cadence_log[entry].window;
          state.entry = entry;
          try_state(next, state, valid);
        end
      end
    end
    if (next.size() == 0) begin
      error($sformatf("tx_valid %0b breaks every transmit pattern that TX_CADENCE allows (%0d courses before, first %0d of %0d at phase %0d)",
                      valid, cadence_states.size(), cadence_states[0].beats, cadence_states[0].window, cadence_states[0].phase));
      for (int entry = must; entry <= newest; entry++) begin
        if (cadence_log[entry].cancelled) continue;
        for (int phase = 0; phase < cadence_log[entry].window || phase == 0; phase++)
          add_state(next, '{phase, cadence_log[entry].beats, cadence_log[entry].window, entry, -1, core_cycle});
      end
    end
    cadence_states = next;
    if (cadence_states.size() == 1 && cadence_states[0].wait_cycles < 0) begin
      pattern_start_cycle = cadence_states[0].started;
      pattern_window = cadence_states[0].window;
    end

    // no beat at all once a 0 has had time to take effect
    last = cadence_newest();
    if (cadence_log[last].window == 0 && cadence_log[last].done >= 0 && $realtime >= cadence_log[last].quiet_after && (valid || tx_lanes !== '0))
      error(cadence_log[last].from_reset ? "beat before TX_CADENCE was written after hresetn" : "beat while TX_CADENCE is 0");

    record_cycle(valid);
  endfunction

  // Cycles in core reset: no pattern runs, and the courses wait for the release.
  function automatic void cadence_in_reset(bit valid);
    int entry;
    int previous;
    entry = cadence_must();
    foreach (cadence_states[index])
      if (!cadence_log[cadence_states[index].entry].cancelled && cadence_states[index].entry < entry) entry = cadence_states[index].entry;
    cadence_states.delete();
    cadence_states.push_back('{0, 0, 0, entry, 0, -1});
    record_cycle(valid);

    // A beat in the first cycles of a reset is bounded by the cadence before it, and by none
    // when the checks have just started.
    previous = (history_position + HISTORY - 1) % HISTORY;
    ratio_beats[history_position] = history_length > 1 ? ratio_beats[previous] : 1;
    ratio_window[history_position] = history_length > 1 ? ratio_window[previous] : 1;
    over_rate_history[history_position] = history_length > 1 ? over_rate_history[previous] : 1'b1;
  endfunction

  function automatic void record_cycle(bit valid);
    int top_beats;
    int top_window;
    int longest;
    bit over_rate;
    top_beats = 0;
    top_window = 1;
    longest = 0;
    over_rate = 0;
    foreach (cadence_states[index]) begin
      cadence_state_t state;
      state = cadence_states[index];
      if (state.window > longest) longest = state.window;
      if (state.wait_cycles >= 0 || state.window == 0) continue;
      if (state.beats * top_window > top_beats * state.window) begin
        top_beats = state.beats;
        top_window = state.window;
      end
      if (cadence_log[state.entry].over_rate) over_rate = 1;
    end
    history_position = (history_position + 1) % HISTORY;
    history_length++;
    beat_history[history_position] = valid;
    ratio_beats[history_position] = top_beats;
    ratio_window[history_position] = top_window;
    over_rate_history[history_position] = over_rate;
    if (2 * longest + 2 >= span) begin
      span = 2 * longest + 2 < HISTORY ? 2 * longest + 2 : HISTORY;
      span_cycle = core_cycle;
    end else if (core_cycle - span_cycle > HISTORY) span = 2 * longest + 2 > 20 ? 2 * longest + 2 : 20;
  endfunction

  // Any L cycles hold at most ceil(L x M / N) beats, M of N the highest cadence in force over
  // them, and never more than the PHY takes in their time, one beat a nanosecond.
  function automatic void check_rate();
    int count;
    int top_beats;
    int top_window;
    int position;
    bit waived;
    count = 0;
    top_beats = 0;
    top_window = 1;
    waived = 0;
    for (int length = 1; length <= span && length <= history_length; length++) begin
      position = (history_position - length + 1 + HISTORY) % HISTORY;
      count += beat_history[position];
      if (ratio_beats[position] * top_window > top_beats * ratio_window[position]) begin
        top_beats = ratio_beats[position];
        top_window = ratio_window[position];
      end
      waived |= over_rate_history[position];
      if ((count - 1) * top_window >= length * top_beats) begin
        error($sformatf("%0d beats in %0d cycles, above %0d of %0d", count, length, top_beats, top_window));
        return;
      end
      if (!waived && (count - 1) * 1000 >= length * period_ps) begin
        error($sformatf("%0d beats in %0d cycles of %0d ps, faster than the PHY takes them", count, length, period_ps));
        return;
      end
    end
  endfunction

  // receive

  function void apply_ack(logic [7:0] ack, longint start_cycle);
    // A retry request overtakes flits whose ack was filled in earlier, so an older ack can
    // follow a newer one. Such an ack is ignored.
    if (is_older(ack, oldest)) begin
      stale_acks++;
      return;
    end
    if (!in_window(ack, oldest, next_seq)) begin
      error($sformatf("ack %0d beyond the next number %0d", ack, next_seq));
      return;
    end
    for (logic [7:0] seq = oldest; seq != ack; seq++) begin
      if (sent_pin_cycle[seq] >= window_start && sent_pin_cycle[seq] > 0 && start_cycle < window_end) begin
        int latency;
        latency = int'(start_cycle - sent_pin_cycle[seq]);
        ack_latency_sum += latency;
        ack_latency_count++;
        if (latency > ack_latency_max) ack_latency_max = latency;
      end
      sent_pin_cycle[seq] = 0;
    end
    oldest = ack;
    if (replaying && !needless_replay && !in_window(replay_pointer, oldest, next_seq)) begin
      replay_pointer = oldest;
      replaying = oldest != next_seq;
    end
  endfunction

  // A slow host holds a new replay back, but a retry request during a replay restarts it at once.
  function void start_replay(logic [7:0] ack);
    if (!in_window(ack, oldest, next_seq)) return;
    if (!replaying) replay_hold_until = core_cycle + replay_delay;
    needless_replay = 0;
    replay_pointer = ack;
    replaying = ack != next_seq;
  endfunction

  function void receive_failure();
    if (!discarding) begin
      discarding = 1;
      retry_pending = 1;
    end
  endfunction

  function void leave_discard();
    discarding = 0;
  endfunction

  // Hold back our init flit of the finished exchange, for delivery right after the block's
  // core reset ends.
  function void hold_stale();
    stale_init = control_flit(KIND_INIT, exchange, block_number, 1'b1);
    hold_stale_init = 1;
  endfunction

  // A good init flit from the block while we are in INIT
  function void take_init(flit_t flit);
    if (!got_init || block_number != flit_seq(flit)) begin
      block_number = flit_seq(flit);
      sent_echo = 0;
      run_countdown = -1;
    end
    got_init = 1;
    if (flit_flag(flit) && flit_ack(flit) == exchange) confirmed = 1;
    if (confirmed && sent_echo && run_delay_flits == 0) enter_run();
  endfunction

  // The block keeps one exchange number through each of its INIT periods and takes a new one
  // for the next. Its flag never falls within a period, and is set from the start of a period
  // that follows RUN. In RUN the block may answer our repeated init with its own, which keeps
  // the number. A stay in RUN can be too short for any flit, so tl_link_up also counts as RUN,
  // once the init flits that started before it have arrived.
  function void check_block_flit(flit_t flit, flit_class_t flit_class, longint start_cycle);
    bit known;
    bit after_run;
    if (flit_class != FLIT_INIT) begin
      block_in_run = 1;
      return;
    end
    after_run = block_in_run || (block_was_up && start_cycle > link_rise_cycle + 6);
    known = 0;
    foreach (own_numbers[index]) if (own_numbers[index] == flit_ack(flit)) known = 1;
    if (block_exchange_known && !block_new_exchange && after_run && flit_seq(flit) == block_exchange) begin
      block_answers++;
      if (!flit_flag(flit) || !known) error($sformatf("block answer to a repeated init has flag %0b and ack %0d", flit_flag(flit), flit_ack(flit)));
      return;
    end
    if (block_new_exchange || ((block_in_run || block_was_up) && flit_seq(flit) != block_exchange)) begin
      if (block_exchange_known && flit_seq(flit) == block_exchange) error($sformatf("block init flits reuse exchange number %0d", block_exchange));
      block_flag_required = !block_new_exchange;
      block_in_run = 0;
      block_was_up = 0;
      block_exchange = flit_seq(flit);
      block_exchange_known = 1;
      block_new_exchange = 0;
      block_flag_seen = 0;
      block_exchanges++;
    end else if (flit_seq(flit) != block_exchange) error($sformatf("block exchange number changed from %0d to %0d within an exchange", block_exchange, flit_seq(flit)));
    if (flit_flag(flit)) begin
      block_flag_seen = 1;
      if (!known) error($sformatf("block init flit echoes %0d, which we never sent", flit_ack(flit)));
    end else begin
      if (flit_ack(flit) != 8'd0) error($sformatf("block init flit with the flag clear has ack %0d", flit_ack(flit)));
      if (block_flag_seen) error("block init flag fell within an exchange");
      else if (block_flag_required) error("block init flag clear after it left RUN on our init flit");
    end
  endfunction

  function void receive_flit(flit_t flit, longint start_cycle);
    flit_class_t flit_class;
    bit damaged;
    int owed;
    flit_class = classify(flit);
    if (debug) $display("DEBUG %0t cycle %0d block flit class %0d seq %0d ack %0d, host E %0d oldest %0d next %0d%s", $realtime, start_cycle,
                        flit_class, flit_seq(flit), flit_ack(flit), expected, oldest, next_seq, discarding ? " discarding" : "");
    if (!crc_good(flit)) error($sformatf("block sent a flit with a bad CRC: %h", flit));
    else if (malformed_alone(flit)) error($sformatf("block sent a malformed flit: %h", flit));
    if (flit_class == FLIT_RETRY && crc_good(flit)) retry_flits_seen++;
    damaged = 0;
    if (receive_inject[flit_class] > 0 && (flit_class != FLIT_PROTOCOL || receive_inject_seq < 0 || flit_seq(flit) == receive_inject_seq[7:0])
        && !(receive_inject_replay && flit_class == FLIT_PROTOCOL && flit_seq(flit) == highest_next)) begin
      receive_inject[flit_class]--;
      damaged = 1;
    end

    // Every echo of the block's INIT period is lost, so only its answers in RUN can confirm us.
    if (drop_block_echoes && flit_class == FLIT_INIT && flit_flag(flit) && (!link_was_up || start_cycle <= link_rise_cycle + 6)) damaged = 1;
    if (crc_good(flit) && !malformed_alone(flit)) check_block_flit(flit, flit_class, start_cycle);
    if (!in_run) begin
      if (damaged || !crc_good(flit) || malformed_alone(flit)) return;
      if (flit_class == FLIT_INIT) take_init(flit);
      else if ((flit_class == FLIT_IDLE || flit_class == FLIT_PROTOCOL) && confirmed) enter_run();
      return;
    end
    if (crc_good(flit) && !malformed_alone(flit)) begin
      if (flit_class == FLIT_IDLE && flit_seq(flit) != block_wire_next)
        error($sformatf("block idle carries %0d, the flit after the last one on the wire is %0d", flit_seq(flit), block_wire_next));
      if (flit_class == FLIT_PROTOCOL) block_wire_next = flit_seq(flit) + 8'd1;
    end
    if (flit_class == FLIT_PROTOCOL && flit_seq(flit) == highest_next) begin
      if (freeze_ack && int'(8'(flit_seq(flit) - frozen_ack)) >= 64) error($sformatf("block sent flit %0d with %0d acknowledged", flit_seq(flit), frozen_ack));
      highest_next++;
      first_sends++;
      if (start_cycle >= window_start && start_cycle < window_end) window_first_sends++;
    end
    if (damaged || !crc_good(flit) || malformed_alone(flit)) begin
      receive_failure();
      return;
    end
    if (flit_class != FLIT_INIT) block_heard = 1;
    case (flit_class)
      FLIT_PROTOCOL: begin
        apply_ack(flit_ack(flit), start_cycle);
        if (flit_seq(flit) == expected) begin
          owed = receive_owed;
          if (breaks_line_rule(flit, OPCODE_MEM_DATA, owed)) begin
            error($sformatf("block flit %0d breaks the line rule", flit_seq(flit)));
            receive_failure();
            return;
          end
          receive_owed = owed;
          expected++;
          leave_discard();
          for (int slot = 1; slot <= 3; slot++) begin
            if (slot_format(flit, slot) != FORMAT_EMPTY) model.host_slot(slot_format(flit, slot), flit_slot(flit, slot));
            else if (slot < 3 && slot_format(flit, slot + 1) != FORMAT_EMPTY) error($sformatf("block flit %0d has an empty slot before a full one", flit_seq(flit)));
          end
        end else if (!is_older(flit_seq(flit), expected)) begin
          if (!discarding) error($sformatf("block sent flit %0d while %0d is expected", flit_seq(flit), expected));
          receive_failure();
        end
      end
      FLIT_IDLE: begin
        apply_ack(flit_ack(flit), start_cycle);
        if (flit_seq(flit) == expected) leave_discard();
        else if (!is_older(flit_seq(flit), expected)) begin
          if (!discarding) error($sformatf("block idle carries %0d while %0d is expected", flit_seq(flit), expected));
          receive_failure();
        end
      end
      FLIT_RETRY: begin
        apply_ack(flit_ack(flit), start_cycle);
        if (failure_pin_cycle.size() > 0) begin
          retry_latency_pins.push_back(start_cycle - failure_pin_cycle[0]);
          retry_failure_cycle.push_back(failure_pin_cycle[0]);
          failure_pin_cycle.delete();
        end
        if (last_retry_cycle > 0) retry_gaps.push_back(start_cycle - last_retry_cycle);
        last_retry_cycle = start_cycle;
        retry_acks.push_back(flit_ack(flit));
        retry_cycles.push_back(start_cycle);
        if (!ignore_retry) start_replay(flit_ack(flit));
      end
      // The ack of an init flit is never applied. Until the block is heard in this RUN, a
      // repeat of the exchange gets one echo, because the block may have lost ours.
      FLIT_INIT: begin
        if (flit_seq(flit) != block_number) enter_init(1, flit_seq(flit));
        else if (!block_heard) answer_pending = 1;
      end
      default: ;
    endcase
  endfunction

  always @(posedge core_clk) begin
    beat_t beat;
    core_cycle++;
    while (at_pins.size() > 0 && at_pins[0].pin_time <= $realtime) begin
      sent_record_t record;
      record = at_pins.pop_front();
      if (record.first_send) sent_pin_cycle[record.seq] = core_cycle;
      if (record.flit_class == FLIT_INIT && record.flag && !record.damaged) echoes_at_pins.push_back(record.ack);
      if (record.stale && !record.damaged) stale_at_pins++;
      if (record.first_after_delay && block_link_up !== 1'b1) error("block still in INIT when our first flit after RUN reached it, long after the exchange was confirmed");
      if (record.damaged) begin
        damaged_at_pins++;
        failure_pin_cycle.push_back(core_cycle);
      end
    end
    if (core_in_reset) begin
      reset_cycles++;
      echoes_at_pins.delete();
      link_was_up = 0;
      block_new_exchange = 1;
      block_flag_required = 0;
      block_was_up = 0;
      received.delete();
      flit_start_cycle.delete();
      received_bytes = 0;
      cadence_in_reset(tx_valid === 1'b1);
      if (cadence_check) check_rate();
      if (reset_cycles > reset_grace && (tx_valid !== 1'b0 || tx_lanes !== '0)) error("tx_valid or lanes active in core reset");
    end else begin
      if (reset_cycles > 0 && hold_stale_init) begin
        stale_pending = stale_init_copies;
        hold_stale_init = 0;
      end
      reset_cycles = 0;

      // RUN only after an init flit that echoes the block's current exchange number
      if (block_link_up === 1'b1 && !link_was_up) begin
        bit echoed;
        link_rise_cycle = core_cycle;
        echoed = 0;
        foreach (echoes_at_pins[index]) if (block_exchange_known && echoes_at_pins[index] == block_exchange) echoed = 1;
        if (!echoed) error($sformatf("block entered RUN before an init flit echoing its exchange number %0d reached it", block_exchange));
      end
      if (block_link_up !== 1'b1 && link_was_up) echoes_at_pins.delete();
      link_was_up = block_link_up === 1'b1;
      if (link_was_up) block_was_up = 1;

      if (tx_valid === 1'b1) beats_seen++;
      if (cadence_check) begin
        if (tx_valid !== 1'b0 && tx_valid !== 1'b1) error("tx_valid unknown");
        else if (tx_valid === 1'b0 && tx_lanes !== '0) error("lanes not zero while tx_valid is low");
        cadence_cycle(tx_valid === 1'b1);
        check_rate();
      end
      if (tx_valid === 1'b1) begin
        beat = lanes_to_beat(tx_lanes);
        for (int j = 0; j < 32; j++) begin
          if ((received_bytes + j) % 68 == 0) flit_start_cycle.push_back(core_cycle);
          received.push_back(beat[8 * j +: 8]);
        end
        received_bytes += 32;
        while (received.size() >= 68) begin
          flit_t flit;
          for (int index = 0; index < 68; index++) flit[8 * index +: 8] = received.pop_front();
          receive_flit(flit, flit_start_cycle.pop_front());
        end
      end
      if (in_run && discarding && !retry_pending) begin
        retry_timer--;
        if (retry_timer <= 0) begin
          retry_pending = 1;
        end
      end
    end
  end

endmodule
