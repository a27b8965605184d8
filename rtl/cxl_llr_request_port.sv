// Request beat queue, verdict ordering and the transaction-layer registers
//
// Every presented flit gets a three-bit tag in presentation order, and the n-th
// verdict from the controller belongs to the flit tagged n. A verdict waits until
// no beat of its flit is left in the queue or unaccepted at the port. A good
// verdict marks its flit's queued beats as judged, and a bad one drops every beat
// not yet judged, which is the failing flit and everything presented after it. A
// beat counts as delivered for the tracker once it is offered, because valid may
// not fall again before the transfer. On init_enter we drop the queued beats but
// keep the offered one until it transfers. Every verdict still owed for the old
// RUN then goes out bad, one a cycle and without waiting for beats, and
// verdicts_owed holds the controller in INIT until the last one has gone.
module cxl_llr_request_port (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // presented flit from the unpacker (cycle 2)
  input  logic         push_flit,
  input  logic [7:0]   push_seq,
  input  logic [383:0] push_slot_data,
  input  logic [2:0]   push_slot_valid,
  input  logic [2:0]   push_slot_kind,
  input  logic [2:0]   push_slot_read,
  input  logic [20:0]  push_slot_index,
  output logic [3:0]   beat_space,
  output logic [3:0]   flit_space,

  // sequence controller (cycle 5)
  input  logic         verdict_valid,
  input  logic         verdict_good,
  input  logic [7:0]   verdict_seq,
  input  logic         init_enter,
  output logic         verdicts_owed,

  // reads offered at the port, to the tracker
  output logic [1:0]   deliver_valid,
  output logic [13:0]  deliver_index,

  // transaction layer
  output logic         tl_req_valid,
  input  logic         tl_req_ready,
  output logic [255:0] tl_req_data,
  output logic [1:0]   tl_req_slot_valid,
  output logic [1:0]   tl_req_slot_kind,
  output logic [13:0]  tl_req_slot_index,
  output logic [7:0]   tl_req_seq,
  output logic         tl_req_last,
  output logic         tl_verdict_valid,
  output logic         tl_verdict_good,
  output logic [7:0]   tl_verdict_seq
);

  // A flit keeps its tag from presentation until its verdict leaves, and no more
  // than FLITS flits are in that span, so the tags never alias.
  localparam int BEATS = 8;
  localparam int FLITS = 8;

  // beat queue
  logic [255:0]     beat_data [BEATS];
  logic [1:0]       beat_slot_valid [BEATS];
  logic [1:0]       beat_slot_kind [BEATS];
  logic [1:0]       beat_slot_read [BEATS];
  logic [13:0]      beat_slot_index [BEATS];
  logic [7:0]       beat_seq [BEATS];
  logic [2:0]       beat_tag [BEATS];
  logic [BEATS-1:0] beat_last;
  logic [BEATS-1:0] beat_judged;
  logic [BEATS-1:0] beat_held;
  logic [2:0]       beat_head;
  logic [2:0]       beat_tail;
  logic [3:0]       beat_count;

  // flit tags and verdict queue
  logic             verdict_queue_good [FLITS];
  logic [7:0]       verdict_queue_seq [FLITS];
  logic [2:0]       push_tag;
  logic [2:0]       verdict_tag;
  logic [2:0]       release_tag;
  logic [3:0]       verdict_count;
  logic [3:0]       flit_count;

  // push register (cycle 3)
  // The presented flit is registered whole, so the unpacker's decision drives one
  // valid flop here rather than the enables of the whole queue.
  logic         pushed;
  logic [383:0] pushed_data;
  logic [2:0]   pushed_valid;
  logic [2:0]   pushed_kind;
  logic [2:0]   pushed_read;
  logic [20:0]  pushed_index;
  logic [7:0]   pushed_seq;
  logic [2:0]   pushed_tag;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pushed <= 1'b0;
    end else begin
      pushed <= push_flit;
    end
  end

  always_ff @(posedge core_clk) begin
    pushed_data <= push_slot_data;
    pushed_valid <= push_slot_valid;
    pushed_kind <= push_slot_kind;
    pushed_read <= push_slot_read;
    pushed_index <= push_slot_index;
    pushed_seq <= push_seq;
    pushed_tag <= push_tag;
  end

  // Slots 1 and 2 form the first beat and slot 3 the second. Slot B of the second
  // beat is invalid and simply carries slot 2 along, which saves a mux per bit.
  logic         first_beat;
  logic         second_beat;
  logic [255:0] first_data;
  logic [255:0] second_data;
  logic [1:0]   second_slot_valid;
  logic [1:0]   second_slot_kind;
  logic [1:0]   second_slot_read;
  logic [13:0]  second_slot_index;
  logic [1:0]   pushed_beats;

  assign first_beat = pushed && (pushed_valid[0] || pushed_valid[1]);
  assign second_beat = pushed && pushed_valid[2];
  assign first_data = pushed_data[255:0];
  assign second_data = {pushed_data[255:128], pushed_data[383:256]};
  assign second_slot_valid = {1'b0, pushed_valid[2]};
  assign second_slot_kind = {pushed_kind[1], pushed_kind[2]};
  assign second_slot_read = {1'b0, pushed_read[2]};
  assign second_slot_index = {pushed_index[13:7], pushed_index[20:14]};
  assign pushed_beats = {1'b0, first_beat} + {1'b0, second_beat};

  assign beat_space = 4'(BEATS) - beat_count - 4'(pushed_beats);
  assign flit_space = 4'(FLITS) - flit_count;

  // queue state
  // A bad verdict or init_enter in cycle 3 also discards the push register, whose
  // flit was presented after the failing one. The discarded beats are still
  // written, past the tail, so that the verdict only reaches the pointers.
  logic             good_verdict;
  logic             bad_verdict;
  logic             discard;
  logic             port_free;
  logic             from_queue;
  logic             from_push;
  logic             load;
  logic             store_first;
  logic             store_second;
  logic             fill_first;
  logic             fill_second;
  logic [BEATS-1:0] write_first;
  logic [BEATS-1:0] write_second;
  logic [3:0]       judged_count;

  assign good_verdict = verdict_valid && verdict_good;
  assign bad_verdict = verdict_valid && !verdict_good;
  assign discard = bad_verdict || init_enter;
  assign port_free = !tl_req_valid || tl_req_ready;

  // The head may not move to the port in the cycle of a bad verdict unless its
  // flit was judged good before: the tracker frees the reads of undelivered beats
  // in this cycle. The push register goes straight to an empty port when the
  // queue is empty. That test leaves tl_req_ready out, which arrives late and
  // would otherwise reach the enables of the whole queue.
  assign from_queue = beat_count != 4'd0 && port_free && !init_enter && !(bad_verdict && !beat_judged[beat_head]);
  assign from_push = beat_count == 4'd0 && !tl_req_valid && !discard && (first_beat || second_beat);
  assign load = from_queue || from_push;
  assign fill_first = first_beat && !(beat_count == 4'd0 && !tl_req_valid);
  assign fill_second = second_beat && !(beat_count == 4'd0 && !tl_req_valid && !first_beat);
  assign store_first = fill_first && !discard;
  assign store_second = fill_second && !discard;

  always_comb begin
    judged_count = 4'd0;
    for (int entry = 0; entry < BEATS; entry++) begin
      beat_held[entry] = {1'b0, 3'(entry) - beat_head} < beat_count;
      write_first[entry] = fill_first && 3'(entry) == beat_tail;
      write_second[entry] = fill_second && 3'(entry) == beat_tail + 3'(fill_first);
      judged_count += 4'(beat_held[entry] && beat_judged[entry]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_head <= 3'd0;
      beat_tail <= 3'd0;
      beat_count <= 4'd0;
    end else begin
      if (init_enter) begin
        beat_head <= 3'd0;
        beat_tail <= 3'd0;
        beat_count <= 4'd0;
      end else if (bad_verdict) begin
        beat_head <= beat_head + 3'(from_queue);
        beat_tail <= beat_head + judged_count[2:0];
        beat_count <= judged_count - 4'(from_queue);
      end else begin
        beat_head <= beat_head + 3'(from_queue);
        beat_tail <= beat_tail + 3'(store_first) + 3'(store_second);
        beat_count <= beat_count + 4'(store_first) + 4'(store_second) - 4'(from_queue);
      end
    end
  end

  // entry payloads, each on its own gated clock
  for (genvar entry = 0; entry < BEATS; entry++) begin : entry_store
    logic         entry_clock;
    logic [255:0] data;
    logic [1:0]   slot_valid;
    logic [1:0]   slot_kind;
    logic [1:0]   slot_read;
    logic [13:0]  slot_index;
    logic [7:0]   seq;
    logic [2:0]   tag;
    logic         last;

    cxl_llr_clock_gate gate (
      .clock       (core_clk),
      .enable      (write_first[entry] || write_second[entry]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= write_second[entry] ? second_data : first_data;
      slot_valid <= write_second[entry] ? second_slot_valid : pushed_valid[1:0];
      slot_kind <= write_second[entry] ? second_slot_kind : pushed_kind[1:0];
      slot_read <= write_second[entry] ? second_slot_read : pushed_read[1:0];
      slot_index <= write_second[entry] ? second_slot_index : pushed_index[13:0];
      seq <= pushed_seq;
      tag <= pushed_tag;
      last <= write_second[entry] || !second_beat;
    end

    assign beat_data[entry] = data;
    assign beat_slot_valid[entry] = slot_valid;
    assign beat_slot_kind[entry] = slot_kind;
    assign beat_slot_read[entry] = slot_read;
    assign beat_slot_index[entry] = slot_index;
    assign beat_seq[entry] = seq;
    assign beat_tag[entry] = tag;
    assign beat_last[entry] = last;
  end

  always_ff @(posedge core_clk) begin
    for (int entry = 0; entry < BEATS; entry++) begin
      if (write_first[entry] || write_second[entry]) begin
        beat_judged[entry] <= 1'b0;
      end else if (good_verdict && beat_tag[entry] == verdict_tag) begin
        beat_judged[entry] <= 1'b1;
      end
    end
  end

  // port register
  logic [1:0]   offered_read;
  logic [2:0]   offered_tag;
  logic         offered_new;
  logic         offered_old;
  logic         queue_occupied;
  logic [255:0] next_data;
  logic         side_clock;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tl_req_valid <= 1'b0;
      offered_new <= 1'b0;
    end else begin
      tl_req_valid <= load || (tl_req_valid && !tl_req_ready);
      offered_new <= load;
    end
  end

  // A beat left on the port at init_enter stays until it transfers, but its
  // tag may come round again in the next RUN, so it no longer holds back a
  // verdict.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      offered_old <= 1'b0;
    end else begin
      offered_old <= (init_enter || offered_old) && tl_req_valid && !tl_req_ready;
    end
  end

  // The data follow whatever is next whenever the port is free, and only the
  // valid flop knows whether that beat may go. The port registers load on
  // clocks gated by port_free, so tl_req_ready reaches five gate enables
  // rather than a hold mux on every bit.
  assign queue_occupied = beat_count != 4'd0;
  assign next_data = queue_occupied ? beat_data[beat_head] : first_beat ? first_data : second_data;

  for (genvar bank = 0; bank < 4; bank++) begin : tl_req_bank
    logic        bank_clock;
    logic [63:0] data;

    cxl_llr_clock_gate gate (
      .clock       (core_clk),
      .enable      (port_free),
      .scan_en     (scan_en),
      .gated_clock (bank_clock)
    );

    always_ff @(posedge bank_clock) begin
      data <= next_data[64*bank +: 64];
    end

    assign tl_req_data[64*bank +: 64] = data;
  end

  cxl_llr_clock_gate side_gate (
    .clock       (core_clk),
    .enable      (port_free),
    .scan_en     (scan_en),
    .gated_clock (side_clock)
  );

  always_ff @(posedge side_clock) begin
    if (queue_occupied) begin
      tl_req_slot_valid <= beat_slot_valid[beat_head];
      tl_req_slot_kind <= beat_slot_kind[beat_head];
      tl_req_slot_index <= beat_slot_index[beat_head];
      tl_req_seq <= beat_seq[beat_head];
      tl_req_last <= beat_last[beat_head];
      offered_read <= beat_slot_read[beat_head];
      offered_tag <= beat_tag[beat_head];
    end else begin
      tl_req_slot_valid <= first_beat ? pushed_valid[1:0] : second_slot_valid;
      tl_req_slot_kind <= first_beat ? pushed_kind[1:0] : second_slot_kind;
      tl_req_slot_index <= first_beat ? pushed_index[13:0] : second_slot_index;
      tl_req_seq <= pushed_seq;
      tl_req_last <= !(first_beat && second_beat);
      offered_read <= first_beat ? pushed_read[1:0] : second_slot_read;
      offered_tag <= pushed_tag;
    end
  end

  assign deliver_valid = offered_new ? offered_read : 2'b00;
  assign deliver_index = tl_req_slot_index;

  // verdict order
  // A beat that transfers in this cycle no longer holds its verdict back, since
  // the verdict reaches the port one cycle later. tl_req_ready comes last here
  // because it arrives late.
  logic old_run;
  logic queue_pending;
  logic port_pending;
  logic verdict_release;
  logic [3:0] verdicts_waiting;
  logic [3:0] flits_waiting;

  always_comb begin
    queue_pending = 1'b0;
    for (int entry = 0; entry < BEATS; entry++) begin
      queue_pending |= beat_held[entry] && beat_tag[entry] == release_tag;
    end
  end

  assign old_run = init_enter || verdicts_owed;
  assign port_pending = tl_req_valid && !init_enter && !offered_old && offered_tag == release_tag;
  assign verdict_release = verdict_count != 4'd0 && !(queue_pending && !old_run) && !(port_pending && !tl_req_ready);
  assign verdicts_waiting = verdict_count + 4'(verdict_valid);
  assign flits_waiting = flit_count + 4'(push_flit);

  // old RUN flush
  // Every flit presented before init_enter is still counted in flit_count, and
  // none is presented after it until the controller is back in RUN, so the
  // flag clears once that count has run down. The tags restart from zero then,
  // as after a reset.
  logic flush_done;

  assign flush_done = verdicts_owed && flit_count == 4'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      verdicts_owed <= 1'b0;
    end else begin
      verdicts_owed <= init_enter || (verdicts_owed && flit_count != 4'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || flush_done) begin
      push_tag <= 3'd0;
      verdict_tag <= 3'd0;
      release_tag <= 3'd0;
    end else begin
      push_tag <= push_tag + 3'(push_flit);
      verdict_tag <= verdict_tag + 3'(verdict_valid);
      release_tag <= release_tag + 3'(verdict_release);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      verdict_count <= 4'd0;
      flit_count <= 4'd0;
      tl_verdict_valid <= 1'b0;
    end else begin
      verdict_count <= verdict_release ? verdicts_waiting - 4'd1 : verdicts_waiting;
      flit_count <= verdict_release ? flits_waiting - 4'd1 : flits_waiting;
      tl_verdict_valid <= verdict_release;
    end
  end

  // verdict queue on a clock gated by verdict_valid
  // One gate serves all eight entries, because an entry alone is only nine
  // flops. The entry select stays as a hold mux inside.
  logic verdict_clock;

  cxl_llr_clock_gate verdict_gate (
    .clock       (core_clk),
    .enable      (verdict_valid),
    .scan_en     (scan_en),
    .gated_clock (verdict_clock)
  );

  always_ff @(posedge verdict_clock) begin
    verdict_queue_good[verdict_tag] <= verdict_good;
    verdict_queue_seq[verdict_tag] <= verdict_seq;
  end

  always_ff @(posedge core_clk) begin
    if (verdict_release) begin
      tl_verdict_good <= verdict_queue_good[release_tag] && !old_run;
      tl_verdict_seq <= verdict_queue_seq[release_tag];
    end
  end

endmodule
