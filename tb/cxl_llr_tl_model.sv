// Transaction-layer model: takes request beats, holds them until their verdict and answers them
module cxl_llr_tl_model
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;
(
  input  logic         core_clk,
  input  logic         core_in_reset,
  input  logic         tl_req_valid,
  output logic         tl_req_ready,
  input  logic [255:0] tl_req_data,
  input  logic [1:0]   tl_req_slot_valid,
  input  logic [1:0]   tl_req_slot_kind,
  input  logic [13:0]  tl_req_slot_index,
  input  logic [7:0]   tl_req_seq,
  input  logic         tl_req_last,
  input  logic         tl_verdict_valid,
  input  logic         tl_verdict_good,
  input  logic [7:0]   tl_verdict_seq,
  output logic         tl_rsp_valid,
  input  logic         tl_rsp_ready,
  output logic [255:0] tl_rsp_data,
  output logic [1:0]   tl_rsp_slot_valid,
  output logic [1:0]   tl_rsp_slot_kind,
  output logic [6:0]   tl_rsp_index,
  input  logic         tl_link_up
);

  link_reference model;

  // knobs set by the test
  int ready_percent = 100;
  int ready_low_cycles = 0;
  int latency_min = 113;
  int latency_max = 113;
  int gap_percent = 0;
  int single_slot_percent = 0;
  int slot_b_only_percent = 0;
  int credit_percent = 0;
  bit hold_answers = 0;
  int invalid_index_requests = 0;
  bit debug = 0;
  int reset_grace = 4;

  // answers waiting for their time
  typedef struct {
    longint due;
    bit is_read;
    logic [6:0] index;
    int read_id;
    slot_t header;
  } answer_t;

  answer_t answers[$];

  // response slots in the order they will be offered
  slot_t out_slots[$];
  bit out_is_header[$];
  int out_index[$];
  int out_read_id[$];
  bit out_invalid[$];

  // the beat on tl_rsp and what each of its slots is
  bit offered = 0;
  bit offered_header[2];
  int offered_read_id[2];
  bit offered_invalid[2];

  // request side
  request_group groups[$];
  int index_read_id[128];
  slot_t index_header[128];
  int index_position[128];
  bit cancelled_seen[2][128];
  bit waiting = 0;
  request_beat waiting_beat;
  bit late_beat = 0;
  logic [7:0] late_seq = 0;

  // committed line state
  int owed = 0;
  slot_t write_header;
  slot_t write_data[4];

  // counters
  longint core_cycle = 0;
  int errors = 0;
  int beats_taken = 0;
  int good_count = 0;
  int bad_count = 0;
  longint window_start = 0;
  longint window_end = 0;
  int window_good = 0;
  int reset_cycles = 0;
  bit link_was_up = 0;
  int link_down_count = 0;
  longint bad_verdict_cycle[256];
  int quiet_cycles = 0;
  bit cut_short[256];

  initial begin
    for (int index = 0; index < 128; index++) begin
      index_read_id[index] = -1;
      index_header[index] = '0;
      index_position[index] = 0;
      cancelled_seen[0][index] = 0;
      cancelled_seen[1][index] = 0;
    end
    for (int seq = 0; seq < 256; seq++) begin
      bad_verdict_cycle[seq] = 0;
      cut_short[seq] = 0;
    end
    waiting_beat = new();
    tl_req_ready = 1'b0;
    tl_rsp_valid = 1'b0;
    tl_rsp_data = '0;
    tl_rsp_slot_valid = 2'b00;
    tl_rsp_slot_kind = 2'b00;
    tl_rsp_index = '0;
  end

  function void error(string text);
    errors++;
    if (errors <= 20) $display("BENCH ERROR %0.3f ns: transaction layer: %s", $realtime, text);
  endfunction

  function void clear_all();
    answers.delete();
    out_slots.delete();
    out_is_header.delete();
    out_index.delete();
    out_read_id.delete();
    out_invalid.delete();
    offered = 0;
    groups.delete();
    for (int index = 0; index < 128; index++) index_read_id[index] = -1;
    waiting = 0;
    late_beat = 0;
    owed = 0;
  endfunction

  // tracker entries whose read, offered in beat position 0 or 1, was cancelled by a bad verdict
  function int cancelled_entries(int position);
    int count;
    count = 0;
    for (int index = 0; index < 128; index++) if (cancelled_seen[position][index]) count++;
    return count;
  endfunction

  function int live_indexes();
    int count;
    count = 0;
    for (int index = 0; index < 128; index++) if (index_read_id[index] >= 0) count++;
    return count;
  endfunction

  function void schedule(answer_t item);
    int position;
    position = answers.size();
    while (position > 0 && answers[position - 1].due > item.due) position--;
    answers.insert(position, item);
  endfunction

  function longint latency();
    return longint'($urandom_range(latency_max, latency_min));
  endfunction

  // requests

  function request_beat sample_beat();
    request_beat beat;
    beat = new();
    beat.slot_valid = tl_req_slot_valid;
    beat.slot_kind = tl_req_slot_kind;
    beat.slots[0] = tl_req_data[127:0];
    beat.slots[1] = tl_req_data[255:128];
    beat.index[0] = tl_req_slot_index[6:0];
    beat.index[1] = tl_req_slot_index[13:7];
    beat.seq = tl_req_seq;
    beat.last = tl_req_last;
    beat.read_id[0] = -1;
    beat.read_id[1] = -1;
    return beat;
  endfunction

  function bit same_beat(request_beat first, request_beat second);
    return first.slot_valid == second.slot_valid && first.slot_kind == second.slot_kind && first.slots[0] === second.slots[0]
        && first.slots[1] === second.slots[1] && first.index[0] == second.index[0] && first.index[1] == second.index[1]
        && first.seq == second.seq && first.last == second.last;
  endfunction

  function void take_beat(request_beat beat, bit after_bad_verdict);
    answer_t item;
    beats_taken++;
    if (beat.slot_valid == 2'b00) error($sformatf("request beat of flit %0d with no valid slot", beat.seq));
    for (int position = 0; position < 2; position++) begin
      if (!beat.slot_valid[position] || beat.slot_kind[position] != 1'b0 || opcode(beat.slots[position]) != OPCODE_MEM_RD) continue;
      if (index_read_id[beat.index[position]] >= 0) error($sformatf("tracker index %0d given to a second live read", beat.index[position]));
      beat.read_id[position] = model.read_delivered(beat.slots[position], after_bad_verdict);
      index_read_id[beat.index[position]] = beat.read_id[position];
      index_header[beat.index[position]] = beat.slots[position];
      index_position[beat.index[position]] = position;
      if (after_bad_verdict) cancelled_seen[position][beat.index[position]] = 1;
      item.due = core_cycle + latency();
      item.is_read = 1;
      item.index = beat.index[position];
      item.read_id = beat.read_id[position];
      item.header = beat.slots[position];
      schedule(item);
    end
    if (after_bad_verdict) return;
    if (groups.size() == 0 || groups[$].complete || groups[$].seq != beat.seq) begin
      request_group group;
      if (cut_short[beat.seq] && beat.slot_valid == 2'b01 && model.sent_known[beat.seq]
          && slot_format(model.sent_flits[beat.seq], 3) != FORMAT_EMPTY && slot_format(model.sent_flits[beat.seq], 1) != FORMAT_EMPTY
          && beat.slots[0] === flit_slot(model.sent_flits[beat.seq], 3))
        error($sformatf("second beat of flit %0d offered after its bad verdict", beat.seq));
      cut_short[beat.seq] = 0;
      group = new();
      group.seq = beat.seq;
      group.complete = 0;
      groups.push_back(group);
    end
    groups[$].beats.push_back(beat);
    if (beat.last) groups[$].complete = 1;
  endfunction

  // Commit the slots of a flit with a good verdict.
  function void commit(request_group group);
    answer_t item;
    if (group == null) return;
    foreach (group.beats[number]) begin
      for (int position = 0; position < 2; position++) begin
        slot_t content;
        if (!group.beats[number].slot_valid[position]) continue;
        content = group.beats[number].slots[position];
        if (group.beats[number].slot_kind[position] == 1'b1) begin
          if (owed == 0) begin
            error($sformatf("data chunk with no line open in flit %0d", group.seq));
            continue;
          end
          write_data[4 - owed] = content;
          owed--;
          if (owed == 0) begin
            model.write_committed(write_header, write_data);
            if (tl_link_up) begin
              item.due = core_cycle + latency();
              item.is_read = 0;
              item.index = '0;
              item.read_id = -1;
              item.header = write_header;
              schedule(item);
            end
          end
        end else begin
          if (owed != 0) error($sformatf("header while a line is open in flit %0d", group.seq));
          case (opcode(content))
            OPCODE_MEM_WR: begin
              write_header = content;
              owed = 4;
            end
            OPCODE_MEM_RD: ;
            default: model.other_committed(content);
          endcase
        end
      end
    end
  endfunction

  function void verdict(logic [7:0] seq, logic good);
    request_group group;
    request_beat none[$];
    if (debug) $display("DEBUG %0t verdict %0d %0b cycle %0d", $realtime, seq, good, core_cycle);
    group = null;
    if (groups.size() > 0 && groups[0].seq == seq) group = groups.pop_front();
    if (!good) bad_verdict_cycle[seq] = core_cycle;
    if (good) begin
      good_count++;
      if (core_cycle >= window_start && core_cycle < window_end) window_good++;
      if (group != null) begin
        if (!group.complete) error($sformatf("good verdict for flit %0d ahead of its last beat", seq));
        model.good_verdict(seq, group.beats);
      end else model.good_verdict(seq, none);
      commit(group);
    end else begin
      bad_count++;
      for (int index = 0; index < 128; index++)
        if (index_read_id[index] >= 0 && model.read_state[index_read_id[index]] == READ_SPECULATIVE) cancelled_seen[index_position[index]][index] = 1;
      model.bad_verdict(seq);

      // The beat on the port may still transfer, and is dropped then. A beat of the flit that
      // was not yet offered must never come. After a first beat that was not the last, the
      // waiting beat can only be this flit's if it is the last one, because a replay of the
      // same number may already be offering its own first beat.
      if (waiting && waiting_beat.seq == seq && (group == null || group.complete || waiting_beat.last)) begin
        late_beat = 1;
        late_seq = seq;
        cut_short[seq] = !waiting_beat.last;
      end else if (group != null) cut_short[seq] = !group.complete;
    end
  endfunction

  // responses

  function void release_answers();
    while (!hold_answers && answers.size() > 0 && answers[0].due <= core_cycle) queue_answer(answers.pop_front());
  endfunction

  // The held read of one tracker entry, answered now
  function void answer_entry(logic [6:0] index);
    foreach (answers[position]) begin
      if (answers[position].is_read && answers[position].index == index) begin
        queue_answer(answers[position]);
        answers.delete(position);
        return;
      end
    end
    error($sformatf("no read held for tracker entry %0d", index));
  endfunction

  function void queue_answer(answer_t item);
    slot_t header;
    if (item.is_read) begin
      header = item.header;
      header[3:0] = OPCODE_MEM_DATA;
      header[23:4] = $urandom();
      out_slots.push_back(header);
      out_is_header.push_back(1);
      out_index.push_back(int'(item.index));
      out_read_id.push_back(item.read_id);
      out_invalid.push_back(0);
      for (int chunk = 0; chunk < 4; chunk++) begin
        out_slots.push_back(read_chunk(item.header, chunk));
        out_is_header.push_back(0);
        out_index.push_back(-1);
        out_read_id.push_back(item.read_id);
        out_invalid.push_back(0);
      end
    end else begin
      header = item.header;
      header[3:0] = OPCODE_CMP;
      out_slots.push_back(header);
      out_is_header.push_back(1);
      out_index.push_back(-1);
      out_read_id.push_back(-1);
      out_invalid.push_back(0);
    end
    if ($urandom_range(99) < credit_percent) begin
      header = {$urandom(), $urandom(), $urandom(), $urandom()};
      header[3:0] = OPCODE_CREDIT;
      out_slots.push_back(header);
      out_is_header.push_back(1);
      out_index.push_back(-1);
      out_read_id.push_back(-1);
      out_invalid.push_back(0);
    end
  endfunction

  // A MemData naming an entry that holds no read sets the protocol-error bit and is dropped.
  function void add_invalid_answer();
    slot_t header;
    int index;
    index = $urandom_range(127);
    while (index_read_id[index] >= 0) index = (index + 1) % 128;
    header = {$urandom(), $urandom(), $urandom(), $urandom()};
    header[3:0] = OPCODE_MEM_DATA;
    out_slots.push_back(header);
    out_is_header.push_back(1);
    out_index.push_back(index);
    out_read_id.push_back(-1);
    out_invalid.push_back(1);
    for (int chunk = 0; chunk < 4; chunk++) begin
      out_slots.push_back({$urandom(), $urandom(), $urandom(), $urandom()});
      out_is_header.push_back(0);
      out_index.push_back(-1);
      out_read_id.push_back(-1);
      out_invalid.push_back(1);
    end
  endfunction

  function void response_taken();
    for (int position = 0; position < 2; position++) begin
      if (!tl_rsp_slot_valid[position]) continue;
      model.response_taken(position == 0 ? tl_rsp_data[127:0] : tl_rsp_data[255:128], offered_header[position],
                           offered_read_id[position], tl_link_up, offered_invalid[position]);
      if (offered_header[position] && offered_read_id[position] >= 0) begin
        model.read_answered(offered_read_id[position]);
        index_read_id[tl_rsp_index] = -1;
      end
    end
    offered = 0;
  endfunction

  task automatic offer_beat();
    logic [255:0] data;
    logic [1:0] valid;
    logic [1:0] kind;
    logic [6:0] index;
    int first;
    data = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    valid = 2'b00;
    kind = 2'($urandom());
    index = 7'($urandom());
    first = 0;
    if (out_slots.size() > 1 && $urandom_range(99) < slot_b_only_percent) first = 1;
    for (int position = first; position < 2; position++) begin
      if (out_slots.size() == 0) break;
      if (position == 1 && first == 0 && $urandom_range(99) < single_slot_percent) break;
      data[128 * position +: 128] = out_slots.pop_front();
      valid[position] = 1'b1;
      offered_header[position] = out_is_header.pop_front();
      kind[position] = !offered_header[position];
      offered_read_id[position] = out_read_id.pop_front();
      offered_invalid[position] = out_invalid.pop_front();
      if (out_index[0] >= 0) index = 7'(out_index[0]);
      void'(out_index.pop_front());
    end
    offered = 1;
    tl_rsp_valid <= 1'b1;
    tl_rsp_data <= data;
    tl_rsp_slot_valid <= valid;
    tl_rsp_slot_kind <= kind;
    tl_rsp_index <= index;
  endtask

  // clocked behaviour

  always @(posedge core_clk) begin
    request_beat beat;
    core_cycle++;
    if (core_in_reset) begin
      reset_cycles++;
      if (reset_cycles == 1) begin
        clear_all();
        model.core_reset();
      end
      if (reset_cycles > reset_grace && (tl_req_valid !== 1'b0 || tl_verdict_valid !== 1'b0 || tl_link_up !== 1'b0))
        error("tl_req_valid, tl_verdict_valid or tl_link_up set in core reset");
      if (reset_cycles > reset_grace && tl_rsp_ready !== 1'b0) error("tl_rsp_ready set in core reset");
      quiet_cycles = 0;
      link_was_up = 0;
    end else begin
      reset_cycles = 0;

      // valid/ready rule
      beat = sample_beat();
      if (waiting && (tl_req_valid !== 1'b1 || !same_beat(beat, waiting_beat)))
        error($sformatf("request beat of flit %0d changed or withdrawn before it transferred", waiting_beat.seq));

      if (tl_req_valid === 1'b1 && tl_req_ready) begin
        if (late_beat && beat.seq == late_seq && waiting) begin
          take_beat(beat, 1);
          late_beat = 0;
        end else take_beat(beat, 0);
        waiting = 0;
      end else if (tl_req_valid === 1'b1) begin
        waiting = 1;
        waiting_beat = beat;
      end else waiting = 0;

      if (tl_verdict_valid === 1'b1) verdict(tl_verdict_seq, tl_verdict_good);

      if (tl_rsp_valid && tl_rsp_ready === 1'b1) response_taken();

      if (tl_link_up === 1'b1 && !link_was_up) begin
        model.link_up();
        owed = 0;
      end
      if (tl_link_up !== 1'b1 && link_was_up) begin
        link_down_count++;
        model.link_down();
        owed = 0;
        // a transaction layer drops its completions when the link goes down
        for (int position = answers.size() - 1; position >= 0; position--) if (!answers[position].is_read) answers.delete(position);
        for (int position = out_slots.size() - 1; position >= 0; position--) begin
          if (out_read_id[position] < 0 && !out_invalid[position]) begin
            out_slots.delete(position);
            out_is_header.delete(position);
            out_index.delete(position);
            out_read_id.delete(position);
            out_invalid.delete(position);
          end
        end
      end
      // outside RUN every response beat is taken and dropped
      if (tl_link_up !== 1'b1 && link_was_up == 0) quiet_cycles++;
      else quiet_cycles = 0;
      if (quiet_cycles > 8 && tl_rsp_ready !== 1'b1) error("tl_rsp_ready low outside RUN");
      link_was_up = tl_link_up === 1'b1;

      release_answers();
      while (invalid_index_requests > 0) begin
        add_invalid_answer();
        invalid_index_requests--;
      end
    end
  end

  always @(negedge core_clk) begin
    if (core_in_reset) begin
      tl_req_ready <= 1'b0;
      tl_rsp_valid <= 1'b0;
    end else begin
      if (ready_low_cycles > 0) begin
        tl_req_ready <= 1'b0;
        ready_low_cycles--;
      end else tl_req_ready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
      if (!offered) begin
        if (out_slots.size() > 0 && (gap_percent == 0 || $urandom_range(99) >= gap_percent)) offer_beat();
        else tl_rsp_valid <= 1'b0;
      end
    end
  end

endmodule
