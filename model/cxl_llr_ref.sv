// Transaction-level reference model of the link layer, driven by the testbench
package cxl_llr_ref;
  import cxl_llr_tb_pkg::*;

  typedef enum int {
    READ_SPECULATIVE,
    READ_ACCEPTED,
    READ_CANCELLED
  } read_state_t;

  // One host request and what has become of it
  class transaction;
    slot_t header;
    slot_t data[4];
    bit is_read;
    bit is_write;
    bit committed;
    bit lost;
  endclass

  // A response slot taken from the transaction layer, waiting to be seen on the link
  class response_slot;
    slot_t content;
    bit is_header;
    int read_id;
    bit dropped;
  endclass

  // A request beat as the transaction layer took it
  class request_beat;
    logic [1:0] slot_valid;
    logic [1:0] slot_kind;
    slot_t slots[2];
    logic [6:0] index[2];
    logic [7:0] seq;
    logic last;
    int read_id[2];
  endclass

  // The beats of one presented flit, in arrival order
  class request_group;
    logic [7:0] seq;
    request_beat beats[$];
    bit complete;
  endclass

  class link_reference;
    localparam int EB_DEPTH = 64;

    int errors;
    int error_limit = 20;

    // host side
    transaction by_tag[int];
    flit_t sent_flits[256];
    bit sent_known[256];

    // transaction-layer side
    logic [7:0] expected_verdict;
    logic [7:0] last_verdict_seq;
    bit last_verdict_good;
    bit any_verdict;
    int writes_committed;
    int reads_accepted;

    // reads seen on tl_req, by their own number
    slot_t read_header[int];
    read_state_t read_state[int];
    bit speculative[int];
    bit live[int];

    // Reads whose data reached the host while their good verdict still waited at the port
    // behind request beats. The tracker acts on the verdict when the flit is judged, so this
    // is allowed as long as the verdict turns out good.
    bit sent_early[int];
    int next_read_id;

    // response slots on their way to the host
    response_slot expected_slots[$];
    int slots_matched;

    // what the host has taken out of the responses
    int memdata_received;
    int cmp_received;
    int credit_received;
    int host_chunk_count;
    logic [15:0] host_chunk_tag;
    slot_t host_chunk_header;

    // register fields that software writes
    logic [15:0] retry_timeout;
    logic [3:0] retry_limit;
    logic [5:0] eb_threshold;

    // STATUS[11], set by every flit that CRC_ERRORS counts. The bench reports a damaged
    // flit when it reaches the pins, so the bit is compared only once no such flit is
    // still on its way and no clear meets one.
    bit crc_error_seen;

    // TX_CADENCE, {N, M}, which only hresetn resets
    logic [15:0] tx_cadence;

    function new();
      errors = 0;
      registers_reset();
      ahb_reset();
      next_read_id = 0;
      reset_link();
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit) $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    // Both ends number from zero again.
    function void reset_link();
      expected_verdict = 0;
      any_verdict = 0;
      last_verdict_good = 1;
      for (int seq = 0; seq < 256; seq++) sent_known[seq] = 0;
      host_chunk_count = 0;
    endfunction

    // host side

    function void add_transaction(transaction item);
      int key;
      key = int'(tag(item.header));
      if (by_tag.exists(key) && !by_tag[key].lost) error($sformatf("bench reused live tag %h", key));
      by_tag[key] = item;
    endfunction

    function bit tag_busy(logic [15:0] value);
      return by_tag.exists(int'(value)) && !by_tag[int'(value)].lost;
    endfunction

    function int outstanding();
      int count;
      count = 0;
      foreach (by_tag[key]) if (!by_tag[key].lost) count++;
      return count;
    endfunction

    function void host_flit_sent(logic [7:0] seq, flit_t flit);
      sent_flits[seq] = flit;
      sent_known[seq] = 1;
    endfunction

    // The host left RUN: whatever it had outstanding will not be answered.
    function void host_restarted();
      foreach (by_tag[key]) by_tag[key].lost = 1;
      host_chunk_count = 0;
    endfunction

    // transaction-layer side

    // A read whose beat was offered before its flit's bad verdict and taken after it is
    // cancelled from the start.
    function int read_delivered(slot_t header, bit after_bad_verdict);
      int id;
      id = next_read_id;
      next_read_id++;
      read_header[id] = header;
      live[id] = 1;
      if (after_bad_verdict) read_state[id] = READ_CANCELLED;
      else begin
        read_state[id] = READ_SPECULATIVE;
        speculative[id] = 1;
      end
      return id;
    endfunction

    // The transaction layer is reset with the core.
    function void core_reset();
      foreach (live[id]) read_state[id] = READ_CANCELLED;
      live.delete();
      speculative.delete();
      sent_early.delete();
      expected_slots.delete();
      link_up();
    endfunction

    // Verdicts come in arrival order: each is for E, or follows a bad one.
    function void check_verdict_order(logic [7:0] seq, logic good);
      bit follows_bad;
      follows_bad = any_verdict && !last_verdict_good && seq == last_verdict_seq + 8'd1;
      if (good && seq != expected_verdict) error($sformatf("good verdict for %0d while %0d is expected", seq, expected_verdict));
      if (!good && seq != expected_verdict && !follows_bad)
        error($sformatf("bad verdict for %0d out of order (expected %0d, last %0d)", seq, expected_verdict, last_verdict_seq));
      any_verdict = 1;
      last_verdict_seq = seq;
      last_verdict_good = good;
    endfunction

    // A good verdict: the beats of the flit must be exactly those of the host's flit.
    function void good_verdict(logic [7:0] seq, request_beat beats[$]);
      flit_t flit;
      int expected_beats;
      logic [1:0] valid;
      int slot;
      check_verdict_order(seq, 1);
      expected_verdict = seq + 8'd1;
      if (!sent_known[seq]) begin
        error($sformatf("good verdict for %0d, which the host never sent", seq));
        return;
      end
      flit = sent_flits[seq];
      expected_beats = 0;
      if (slot_format(flit, 1) != FORMAT_EMPTY || slot_format(flit, 2) != FORMAT_EMPTY) expected_beats++;
      if (slot_format(flit, 3) != FORMAT_EMPTY) expected_beats++;
      if (beats.size() != expected_beats) begin
        error($sformatf("flit %0d was judged good with %0d request beats, %0d expected", seq, beats.size(), expected_beats));
        return;
      end
      for (int number = 0; number < beats.size(); number++) begin
        request_beat beat;
        beat = beats[number];
        if (beat.last != (number == beats.size() - 1)) error($sformatf("flit %0d beat %0d has last %0b", seq, number, beat.last));
        for (int position = 0; position < 2; position++) begin
          if (expected_beats == 2 && number == 1) slot = 3 + position;
          else if (slot_format(flit, 1) != FORMAT_EMPTY || slot_format(flit, 2) != FORMAT_EMPTY) slot = 1 + position;
          else slot = 3 + position;
          valid[position] = slot <= 3 && slot_format(flit, slot) != FORMAT_EMPTY;
          if (beat.slot_valid[position] != valid[position]) begin
            error($sformatf("flit %0d beat %0d slot %0d valid %0b, %0b expected", seq, number, position, beat.slot_valid[position], valid[position]));
            continue;
          end
          if (!valid[position]) continue;
          if (beat.slot_kind[position] != (slot_format(flit, slot) == FORMAT_DATA))
            error($sformatf("flit %0d slot %0d kind %0b", seq, slot, beat.slot_kind[position]));
          if (beat.slots[position] !== flit_slot(flit, slot))
            error($sformatf("flit %0d slot %0d data %h, %h expected", seq, slot, beat.slots[position], flit_slot(flit, slot)));
          if (beat.read_id[position] >= 0) begin
            if (read_state[beat.read_id[position]] == READ_SPECULATIVE) begin
              read_state[beat.read_id[position]] = READ_ACCEPTED;
              speculative.delete(beat.read_id[position]);
              sent_early.delete(beat.read_id[position]);
            end
            reads_accepted++;
          end
        end
      end
    endfunction

    // A bad verdict cancels every speculative read that reached the transaction layer.
    function void bad_verdict(logic [7:0] seq);
      check_verdict_order(seq, 0);
      foreach (speculative[id]) begin
        if (sent_early.exists(id)) error($sformatf("read data for %h reached the host, and its flit then failed", read_header[id]));
        read_state[id] = READ_CANCELLED;
      end
      speculative.delete();
    endfunction

    // Entry into INIT, seen as tl_link_up falling
    function void link_down();
      foreach (live[id]) read_state[id] = READ_CANCELLED;
      speculative.delete();
      sent_early.delete();
      expected_slots.delete();
    endfunction

    function void link_up();
      expected_verdict = 0;
      any_verdict = 0;
      last_verdict_good = 1;
    endfunction

    function void write_committed(slot_t header, slot_t data[4]);
      int key;
      key = int'(tag(header));
      writes_committed++;
      if (!by_tag.exists(key)) begin
        error($sformatf("write with tag %h committed, never sent", key));
        return;
      end
      // a write accepted just before the host restarted still commits
      if (by_tag[key].header !== header || !by_tag[key].is_write) error($sformatf("write %h committed with header %h", key, header));
      for (int chunk = 0; chunk < 4; chunk++)
        if (by_tag[key].data[chunk] !== data[chunk]) error($sformatf("write %h chunk %0d committed as %h, sent %h", key, chunk, data[chunk], by_tag[key].data[chunk]));
      if (by_tag[key].committed) error($sformatf("write %h committed twice", key));
      by_tag[key].committed = 1;
    endfunction

    function void other_committed(slot_t header);
      int key;
      key = int'(tag(header));
      if (!by_tag.exists(key) || by_tag[key].header !== header) error($sformatf("message %h delivered, never sent", header));
      else if (by_tag[key].committed) error($sformatf("message %h delivered twice", header));
      else begin
        by_tag[key].committed = 1;
        if (!by_tag[key].lost) by_tag.delete(key);
      end
    endfunction

    // A response slot taken by the block. read_id is that of the MemData it belongs to, or -1.
    function void response_taken(slot_t content, bit is_header, int read_id, bit link_is_up, bit invalid_entry);
      response_slot item;
      item = new();
      item.content = content;
      item.is_header = is_header;
      item.read_id = read_id;
      item.dropped = !link_is_up || invalid_entry;
      if (!item.dropped) expected_slots.push_back(item);
    endfunction

    // A MemData whose entry was cancelled is dropped with its chunks.
    function bit slot_is_dropped(response_slot item);
      if (item.dropped) return 1;
      if (item.read_id < 0) return 0;
      return read_state[item.read_id] == READ_CANCELLED;
    endfunction

    // Response slots still to reach the host. The slots of a cancelled read stay queued until a
    // later slot reaches the host, so they are skipped here.
    function int slots_owed();
      int count;
      count = 0;
      foreach (expected_slots[index]) if (!slot_is_dropped(expected_slots[index])) count++;
      return count;
    endfunction

    // The host accepted a protocol flit from the block: its slots must be the next ones taken.
    function void host_slot(logic [1:0] format, slot_t content);
      response_slot item;
      slot_t expected;
      while (expected_slots.size() > 0 && slot_is_dropped(expected_slots[0])) void'(expected_slots.pop_front());
      if (expected_slots.size() == 0) begin
        error($sformatf("host received slot %h that the transaction layer never sent", content));
        return;
      end
      item = expected_slots.pop_front();
      expected = item.content;
      if (item.read_id >= 0) begin
        if (read_state[item.read_id] == READ_SPECULATIVE) sent_early[item.read_id] = 1;
        if (item.is_header) expected[23:4] = read_header[item.read_id][23:4];
      end
      if ((format == FORMAT_HEADER) != item.is_header || content !== expected)
        error($sformatf("host received slot %h (format %0d), %h expected", content, format, expected));
      slots_matched++;
      host_end_to_end(format, content);
    endfunction

    // Every host read gets one MemData and every write one Cmp.
    function void host_end_to_end(logic [1:0] format, slot_t content);
      int key;
      if (format == FORMAT_DATA) begin
        if (host_chunk_count == 0) return;
        if (content !== read_chunk(host_chunk_header, 4 - host_chunk_count)) error($sformatf("MemData %h chunk %0d is %h", host_chunk_tag, 4 - host_chunk_count, content));
        host_chunk_count--;
        return;
      end
      key = int'(tag(content));
      case (opcode(content))
        OPCODE_MEM_DATA: begin
          memdata_received++;
          if (!by_tag.exists(key) || by_tag[key].lost || !by_tag[key].is_read) begin
            error($sformatf("MemData for tag %h, which has no read outstanding", key));
            return;
          end
          if (content[127:4] !== by_tag[key].header[127:4]) error($sformatf("MemData header %h for read %h", content, by_tag[key].header));
          host_chunk_count = 4;
          host_chunk_tag = key[15:0];
          host_chunk_header = by_tag[key].header;
          by_tag.delete(key);
        end
        OPCODE_CMP: begin
          cmp_received++;
          if (!by_tag.exists(key) || by_tag[key].lost || !by_tag[key].is_write || !by_tag[key].committed) begin
            error($sformatf("Cmp for tag %h, which has no committed write", key));
            return;
          end
          if (content[127:4] !== by_tag[key].header[127:4]) error($sformatf("Cmp %h for write %h", content, by_tag[key].header));
          by_tag.delete(key);
        end
        default: credit_received++;
      endcase
    endfunction

    // receive buffer

    // A stalled receiver reads its elastic buffer again once the fill passes the applied
    // threshold, the lower of EB_THRESHOLD and 52, well below EB_DEPTH, so no beat is dropped.
    // The flits read then take the verdict places still free and the next one is refused, so
    // the retry request names it.
    function logic [7:0] stalled_retry_ack(logic [7:0] first_seq, int free_places);
      return first_seq + 8'(free_places);
    endfunction

    // registers

    function void registers_reset();
      retry_timeout = 16'd512;
      retry_limit = 4'd4;
      eb_threshold = 6'd40;
      crc_error_seen = 0;
    endfunction

    function void register_written(logic [11:0] address, logic [31:0] value);
      case (address)
        REG_STATUS: if (value[11]) crc_error_seen = 0;
        REG_RETRY_TIMEOUT: retry_timeout = value[15:0];
        REG_RETRY_LIMIT: retry_limit = value[3:0];
        REG_EB_THRESHOLD: eb_threshold = value[5:0];
        REG_TX_CADENCE: if (cadence_legal(value)) tx_cadence = value[15:0];
        default: ;
      endcase
    endfunction

    function void ahb_reset();
      tx_cadence = 16'd0;
    endfunction

    // 0 stops the transmitter, otherwise 1 <= M <= N. Bits above 15 are not part of the value.
    function bit cadence_legal(logic [31:0] value);
      return value[15:0] == 16'd0 || (value[7:0] != 8'd0 && value[7:0] <= value[15:8]);
    endfunction

    // One core cycle of the transmit pattern: whether it carries a beat, and the next phase.
    // Stopped (N = 0), the phase stays 0 and no beat leaves.
    function bit cadence_step(int beats, int window, inout int phase);
      if (window == 0) return 0;
      if (phase + beats >= window) begin
        phase = phase + beats - window;
        return 1;
      end
      phase = phase + beats;
      return 0;
    endfunction

    // The PHY takes one beat per nanosecond: the highest M of N not above that rate, the
    // shortest window first.
    function logic [15:0] phy_cadence(int period_ps);
      int best_beats;
      int best_window;
      int beats;
      best_beats = 0;
      best_window = 1;
      for (int window = 1; window < 256; window++) begin
        beats = window * period_ps / 1000;
        if (beats > window) beats = window;
        if (beats * best_window > best_beats * window) begin
          best_beats = beats;
          best_window = window;
        end
      end
      return {8'(best_window), 8'(best_beats)};
    endfunction

    function void flit_failed();
      crc_error_seen = 1;
    endfunction

    function logic [31:0] status_crc_error();
      return {20'd0, crc_error_seen, 11'd0};
    endfunction

    // value of a register that holds no live state, or -1
    function longint stored_register(logic [11:0] address);
      case (address)
        REG_ID: return longint'(ID_VALUE);
        REG_RETRY_TIMEOUT: return longint'(retry_timeout);
        REG_RETRY_LIMIT: return longint'(retry_limit);
        REG_EB_THRESHOLD: return longint'(eb_threshold);
        REG_TX_CADENCE: return longint'(tx_cadence);
        default: return -1;
      endcase
    endfunction

    function int reads_live();
      return live.size();
    endfunction

    // The block has taken the answer, so the entry is free again.
    function void read_answered(int id);
      live.delete(id);
    endfunction

  endclass

endpackage
