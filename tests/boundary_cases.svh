// Response beats offered around a change of link state, checked at the ports
// against the reference model. Included after directed_harness.svh.

  // beat kinds
  localparam int PASS = 0;
  localparam int CANCELLED = 1;
  localparam int MISSING = 2;
  localparam int ACCEPTED = 3;
  localparam int KINDS = 4;
  localparam int MIXED = -1;
  localparam int SPAN = 3;

  string kind_names[KINDS] = '{"pass-through", "cancelled-entry MemData", "missing-entry MemData", "accepted MemData"};

  // cases met, by kind and by position from -SPAN to SPAN - 1, and the
  // positions each kind must meet
  int covered[KINDS][2 * SPAN];
  bit wanted[KINDS];
  int need_first[KINDS] = '{-SPAN, -SPAN, -SPAN, -SPAN};
  int need_last[KINDS] = '{SPAN - 1, SPAN - 1, SPAN - 1, SPAN - 1};

  // core cycle count, stepped at each rising edge
  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  // The boundary is the first cycle of the new state. boundary_state() says
  // whether a cycle is in it, and the monitor marks the first such cycle
  // once a round is armed. A cycle is in core reset when core_rst_n is low
  // at the rising edge that starts it, since the pin moves between edges.
  typedef enum int {TO_RUN, TO_INIT, RESET_START, RESET_END} change_t;

  logic pin_at_edge = 1'b0;

  always @(posedge core_clk) pin_at_edge = core_rst_n;

  change_t change = TO_RUN;
  bit armed = 0;
  longint boundary = -1;
  longint predicted = -1;

  function automatic bit boundary_state();
    case (change)
      TO_RUN: return tl_link_up === 1'b1;
      TO_INIT: return tl_link_up === 1'b0 && pin_at_edge === 1'b1;
      RESET_START: return pin_at_edge === 1'b0;
      default: return pin_at_edge === 1'b1;
    endcase
  endfunction

  // slots of the line being fed, two to a beat
  slot_t line_slots[$];
  bit line_header[$];
  int line_index[$];
  int line_read[$];
  bit line_invalid[$];
  int line_kind[$];

  bit feeding = 0;
  int feed_from = -1000;
  int feed_kind = PASS;
  int feed_phase = 0;
  int lines_fed[KINDS];

  // what became of the beats taken in this round
  typedef struct {
    longint cycle;
    bit link_up;
    bit in_reset;
    bit [KINDS-1:0] kinds;
  } take_t;

  take_t takes[$];
  bit missing_taken = 0;

  // slots that the model drops, by content, with the cycle they were taken in
  longint dropped_cycle[slot_t];
  string dropped_kind[slot_t];

  function automatic slot_t credit_header();
    slot_t header;
    header = {$urandom(), $urandom(), $urandom(), $urandom()};
    header[3:0] = OPCODE_CREDIT;
    return header;
  endfunction

  function automatic slot_t completion_header();
    slot_t header;
    header = {$urandom(), $urandom(), $urandom(), $urandom()};
    header[3:0] = OPCODE_CMP;
    return header;
  endfunction

  function automatic void add_slot(slot_t content, bit is_header, int index, int read_id, bit invalid, int kind);
    line_slots.push_back(content);
    line_header.push_back(is_header);
    line_index.push_back(index);
    line_read.push_back(read_id);
    line_invalid.push_back(invalid);
    line_kind.push_back(kind);
  endfunction

  // A held read whose entry is in the state the kind asks for, taken out of
  // the transaction layer's queue. Returns its place there, or -1.
  function automatic int held_read(int kind);
    foreach (tl.answers[position]) begin
      if (!tl.answers[position].is_read) continue;
      if (kind == CANCELLED && model.read_state[tl.answers[position].read_id] == READ_CANCELLED) return position;
      if (kind == ACCEPTED && model.read_state[tl.answers[position].read_id] == READ_ACCEPTED) return position;
    end
    return -1;
  endfunction

  function automatic int held_count(int kind);
    int count;
    count = 0;
    foreach (tl.answers[position])
      if (tl.answers[position].is_read && (kind == CANCELLED ? model.read_state[tl.answers[position].read_id] == READ_CANCELLED
                                                             : model.read_state[tl.answers[position].read_id] == READ_ACCEPTED)) count++;
    return count;
  endfunction

  // An index above the tracker's last entry is never valid, so a read that
  // the host sends meanwhile cannot take it.
  function automatic int free_index();
    return $urandom_range(127, 80);
  endfunction

  // A MemData line: a credit and the header, then the four chunks.
  function automatic bit add_line(int kind);
    slot_t header;
    slot_t read_header;
    int position;
    int read_id;
    int index;
    bit invalid;
    if (kind == MISSING) begin
      read_header = {$urandom(), $urandom(), $urandom(), $urandom()};
      index = free_index();
      read_id = -1;
      invalid = 1;
    end else begin
      position = held_read(kind);
      if (position < 0) return 0;
      read_header = tl.answers[position].header;
      index = tl.answers[position].index;
      read_id = tl.answers[position].read_id;
      invalid = 0;
      tl.answers.delete(position);
    end
    header = read_header;
    header[3:0] = OPCODE_MEM_DATA;
    header[23:4] = $urandom();
    add_slot(credit_header(), 1, -1, -1, 0, PASS);
    add_slot(header, 1, index, read_id, invalid, kind);
    for (int chunk = 0; chunk < 4; chunk++) add_slot(read_chunk(read_header, chunk), 0, -1, read_id, invalid, kind);
    lines_fed[kind]++;
    return 1;
  endfunction

  // A beat of two headers that pass without a look-up. A completion goes only
  // where the beat is sure to be dropped, because its write was lost with the
  // host's restart.
  function automatic void add_pass(bit dropped);
    add_slot(dropped ? completion_header() : credit_header(), 1, -1, -1, 0, PASS);
    add_slot(credit_header(), 1, -1, -1, 0, PASS);
  endfunction

  function automatic int position_of(longint at);
    if (boundary >= 0) return int'(at - boundary);
    if (predicted >= 0) return int'(at - predicted);
    return -100;
  endfunction

  function automatic bit in_stock(int kind);
    return kind == MISSING || held_read(kind) >= 0;
  endfunction

  // Kind of the next line, or PASS for a beat of two pass-through headers.
  // Before the boundary is seen its position is only predicted, and lines
  // start every third beat from the phase. After it a line starts where a
  // kind still lacks a case. Mixed lines follow each other without a
  // prediction, their kinds in turn.
  int mixed_turn = 0;

  function automatic int line_kind_at(int position);
    if (feed_kind == PASS) return PASS;
    if (boundary >= 0) begin
      if (position < 0 || position >= SPAN) return PASS;
      for (int kind = CANCELLED; kind < KINDS; kind++)
        if ((feed_kind == MIXED ? wanted[kind] : kind == feed_kind) && covered[kind][position + SPAN] == 0 && needed(kind, position)
            && in_stock(kind)) return kind;
      return PASS;
    end
    if (feed_kind == MIXED && predicted < 0) begin
      for (int turn = 0; turn < KINDS; turn++) begin
        mixed_turn = mixed_turn % (KINDS - 1) + 1;
        if (wanted[mixed_turn] && in_stock(mixed_turn)) return mixed_turn;
      end
      return PASS;
    end
    if (position < -3 * SPAN || (position + 3 * SPAN - feed_phase) % 3 != 0) return PASS;
    if (feed_kind != MIXED) return feed_kind;
    for (int turn = 0; turn < KINDS; turn++) begin
      mixed_turn = mixed_turn % (KINDS - 1) + 1;
      if (wanted[mixed_turn] && in_stock(mixed_turn)) return mixed_turn;
    end
    return PASS;
  endfunction

  // One beat each cycle, queued before the transaction layer offers at the
  // falling edge, so that it is taken in this cycle when tl_rsp_ready is 1.
  initial begin
    forever begin
      @(posedge core_clk);
      #0.05;
      if (core_rst_n !== 1'b1) begin
        line_slots.delete();
        line_header.delete();
        line_index.delete();
        line_read.delete();
        line_invalid.delete();
        line_kind.delete();
        continue;
      end
      if (!feeding || tl.offered || tl.out_slots.size() != 0) continue;
      if (boundary < 0 && feed_from > -1000 && (predicted < 0 || position_of(cycle) < feed_from)) continue;
      if (line_slots.size() == 0) begin
        int kind;
        bit sure_drop;
        kind = line_kind_at(position_of(cycle));
        sure_drop = tl_link_up === 1'b0 && tl_rsp_ready === 1'b1;
        if (!(kind != PASS && add_line(kind))) add_pass(sure_drop);
      end
      for (int slot = 0; slot < 2; slot++) begin
        tl.out_slots.push_back(line_slots.pop_front());
        tl.out_is_header.push_back(line_header.pop_front());
        tl.out_index.push_back(line_index.pop_front());
        tl.out_read_id.push_back(line_read.pop_front());
        tl.out_invalid.push_back(line_invalid.pop_front());
        void'(line_kind.pop_front());
      end
    end
  end

  // Port monitor, a quarter period before each rising edge, where the beat,
  // tl_rsp_ready and tl_link_up of the cycle are all settled. tl_rsp_ready
  // must be 1 in every cycle that follows a cycle outside RUN, since the port
  // takes and drops every beat there. The rule starts READY_GRACE cycles
  // after core_rst_n rises, because the release passes the block's reset
  // synchronizer first.
  localparam int READY_GRACE = 4;
  logic link_before = 1'b0;
  int since_reset = 0;
  int ready_cycles_checked = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      if (armed && boundary < 0 && boundary_state()) boundary = cycle;
      if (core_rst_n !== 1'b1) since_reset = 0;
      else if (since_reset <= READY_GRACE) since_reset++;
      if (since_reset > READY_GRACE && link_before === 1'b0) begin
        ready_cycles_checked++;
        if (tl_rsp_ready !== 1'b1) error($sformatf("tl_rsp_ready %b in cycle %0d, after a cycle outside RUN", tl_rsp_ready, cycle));
      end
      if (tl_rsp_valid === 1'b1 && tl_rsp_ready === 1'b1 && core_rst_n === 1'b1) note_take();
      link_before = tl_link_up;
    end
  end

  function automatic void note_take();
    take_t take;
    take.cycle = cycle;
    take.link_up = tl_link_up === 1'b1;
    take.in_reset = core_rst_n !== 1'b1;
    take.kinds = '0;
    for (int slot = 0; slot < 2; slot++) begin
      slot_t content;
      int kind;
      if (!tl_rsp_slot_valid[slot]) continue;
      content = tl_rsp_data[128 * slot +: 128];
      if (!tl.offered_header[slot]) kind = -1;
      else if (tl.offered_invalid[slot]) kind = MISSING;
      else if (tl.offered_read_id[slot] < 0) kind = PASS;
      else if (model.read_state[tl.offered_read_id[slot]] == READ_CANCELLED) kind = CANCELLED;
      else kind = ACCEPTED;
      if (kind >= 0) take.kinds[kind] = 1;
      if (kind == MISSING) missing_taken = 1;
      if (!take.link_up || tl.offered_invalid[slot] || (tl.offered_read_id[slot] >= 0 && model.read_state[tl.offered_read_id[slot]] == READ_CANCELLED)) begin
        dropped_cycle[host_key(content, tl.offered_header[slot])] = cycle;
        dropped_kind[host_key(content, tl.offered_header[slot])] = kind >= 0 ? kind_names[kind] : "data chunk";
      end
    end
    takes.push_back(take);
  endfunction

  // The block writes the tag and metadata of a MemData header.
  function automatic slot_t host_key(slot_t content, bit is_header);
    if (is_header && opcode(content) == OPCODE_MEM_DATA) content[23:4] = '0;
    return content;
  endfunction

  // Host side: the block's flits, taken from the lanes as the partner takes
  // them. No slot that the model drops may reach the host.
  byte unsigned host_bytes[$];
  int dropped_seen = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      #(core_period / 4.0);
      if (core_rst_n !== 1'b1) host_bytes.delete();
      else if (tx_valid === 1'b1) begin
        beat_t beat;
        beat = lanes_to_beat(tx_lanes);
        for (int j = 0; j < 32; j++) host_bytes.push_back(beat[8 * j +: 8]);
        while (host_bytes.size() >= 68) begin
          flit_t flit;
          for (int index = 0; index < 68; index++) flit[8 * index +: 8] = host_bytes.pop_front();
          host_flit(flit);
        end
      end
    end
  end

  function automatic void host_flit(flit_t flit);
    if (flit_id(flit) != PROTOCOL_ID || !crc_good(flit)) return;
    for (int slot = 1; slot <= 3; slot++) begin
      slot_t key;
      if (slot_format(flit, slot) == FORMAT_EMPTY) continue;
      key = host_key(flit_slot(flit, slot), slot_format(flit, slot) == FORMAT_HEADER);
      if (dropped_cycle.exists(key)) begin
        dropped_seen++;
        error($sformatf("%s slot %h taken in cycle %0d (boundary %0d, position %0d) reached the host, the model drops it",
                        dropped_kind[key], flit_slot(flit, slot), dropped_cycle[key], boundary, int'(dropped_cycle[key] - boundary)));
        dropped_cycle.delete(key);
      end
    end
  endfunction

  // A round: arm the monitor, let the caller start the change, and feed
  // beats until the first SPAN cycles of the new state have had theirs.
  task automatic start_round(change_t kind_of_change, int kind, int phase);
    change = kind_of_change;
    feed_kind = kind;
    feed_phase = phase;
    boundary = -1;
    takes.delete();
    armed = 1;
    feeding = 1;
  endtask

  task automatic finish_round(string what, int limit);
    int waited;
    for (waited = 0; waited < limit && boundary < 0; waited++) cycles(1);
    if (boundary < 0) begin
      error({what, ": the change of state was not seen"});
      feeding = 0;
      armed = 0;
      return;
    end
    while (cycle < boundary + SPAN || (line_slots.size() != 0 && core_rst_n === 1'b1)) cycles(1);
    feeding = 0;
    armed = 0;
    cycles(2);
    foreach (takes[number]) begin
      int position;
      position = int'(takes[number].cycle - boundary);
      if (position < -SPAN || position >= SPAN) continue;
      for (int kind = 0; kind < KINDS; kind++) if (takes[number].kinds[kind]) covered[kind][position + SPAN]++;
    end
  endtask

  // After the round has settled: every slot kept has reached the host, the
  // tracker holds exactly the live reads, and the protocol-error bit is set
  // exactly when a MemData named an entry that is not valid.
  task automatic check_round(string what);
    int waited;
    logic [31:0] status;
    for (waited = 0; waited < 3000 && model.slots_owed() != 0; waited++) cycles(1);
    if (model.slots_owed() != 0) error($sformatf("%s: %0d slots taken in RUN never reached the host", what, model.slots_owed()));
    expect_reg(REG_TRACKER_COUNT, model.reads_live(), 32'hFF, {what, ": tracker entries"});
    reg_read(REG_STATUS, status);
    if (status[10] !== missing_taken) error($sformatf("%s: protocol_error %b, %0b expected", what, status[10], missing_taken));
    if (status[10] === 1'b1) reg_write(REG_STATUS, 32'h400);
    missing_taken = 0;
  endtask

  function automatic bit needed(int kind, int position);
    return position >= need_first[kind] && position <= need_last[kind];
  endfunction

  function automatic int cases_missing(int kind);
    int count;
    count = 0;
    for (int position = 0; position < 2 * SPAN; position++) if (covered[kind][position] == 0 && needed(kind, position - SPAN)) count++;
    return count;
  endfunction

  // first position before the boundary that a kind still lacks, as a phase
  function automatic int phase_missing(int kind);
    for (int position = 0; position < SPAN; position++) if (covered[kind][position] == 0 && needed(kind, position - SPAN)) return position;
    return 0;
  endfunction

  function automatic void report_cases(string what);
    string line;
    for (int kind = 0; kind < KINDS; kind++) begin
      if (!wanted[kind]) continue;
      line = "";
      for (int position = 0; position < 2 * SPAN; position++) line = {line, $sformatf(" %0d", covered[kind][position])};
      $display("bench: %s, %s beats taken at positions -%0d to %0d:%s (required %0d to %0d)", what, kind_names[kind], SPAN, SPAN - 1, line,
               need_first[kind], need_last[kind]);
      if (cases_missing(kind) != 0) error($sformatf("%s: %0d positions without a %s beat", what, cases_missing(kind), kind_names[kind]));
    end
  endfunction

  function automatic bit all_covered();
    for (int kind = 0; kind < KINDS; kind++) if (wanted[kind] && cases_missing(kind) != 0) return 0;
    return 1;
  endfunction

  function automatic void clear_cases();
    for (int kind = 0; kind < KINDS; kind++) for (int position = 0; position < 2 * SPAN; position++) covered[kind][position] = 0;
  endfunction
