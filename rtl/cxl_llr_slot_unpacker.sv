// Presentation decision, slot decode, read allocation and line state
//
// A flit reaches us in cycle 2, and in that cycle we present it if it is an
// aligned protocol flit in RUN whose sequence field equals the next arrival number
// A and there is room for its beats, its reads and its verdict. A presented flit
// pushes its slots to the request port, takes its tracker entries and leaves a
// snapshot of the line state, which its verdict commits or throws away. After a
// bad verdict we present nothing until every flit presented before it has had its
// own verdict, so the request port and tracker only ever sweep dead flits.
module cxl_llr_slot_unpacker (
  input  logic         core_clk,
  input  logic         core_reset,

  // flit from the assembler (cycle 2)
  input  logic         flit_valid,
  input  logic [543:0] flit_data,
  input  logic         flit_aligned,
  output logic         rx_room,

  // result of the same flit (cycle 4)
  output logic         up_valid,
  output logic         up_presented,
  output logic         up_refused,
  output logic         up_line_error,

  // sequence controller (verdict at cycle 5)
  input  logic         link_run,
  input  logic [7:0]   rx_expected,
  input  logic         init_enter,
  input  logic         verdict_valid,
  input  logic         verdict_good,

  // tracker allocation (cycle 2)
  input  logic [20:0]  alloc_index,        // three offered free entries, 7 bits each
  input  logic [2:0]   alloc_ready,        // offers present, always a prefix
  input  logic [3:0]   record_space,       // free places in the record write queue
  output logic [2:0]   alloc_take,         // offers taken, a prefix
  output logic [7:0]   alloc_seq,
  output logic [191:0] alloc_record,       // H[63:0] of each read, in offer order

  // request port (cycle 2)
  input  logic [3:0]   beat_space,         // free beat places
  input  logic [3:0]   flit_space,         // free flit places (verdict order)
  output logic         push_flit,          // the flit is presented
  output logic [7:0]   push_seq,
  output logic [383:0] push_slot_data,     // slots 1 to 3
  output logic [2:0]   push_slot_valid,
  output logic [2:0]   push_slot_kind,     // 1 for a data chunk
  output logic [2:0]   push_slot_read,     // MemRd header
  output logic [20:0]  push_slot_index     // tracker entry of each read
);

  import cxl_llr_pkg::*;

  // slot decode
  logic [7:0]   flit_seq;
  logic [1:0]   slot_format [3];
  logic [127:0] slot_data [3];
  logic [2:0]   slot_valid;
  logic [2:0]   slot_kind;
  logic [2:0]   slot_header;
  logic [2:0]   slot_chunk;
  logic [2:0]   slot_read;
  logic [2:0]   slot_opens_line;

  assign flit_seq = header_seq(flit_data);

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      slot_format[slot] = header_format(flit_data, slot + 1);
      slot_data[slot] = flit_data[144 + SLOT_BITS * slot +: SLOT_BITS];
      slot_valid[slot] = slot_format[slot] != FORMAT_EMPTY;
      slot_kind[slot] = slot_format[slot][1];
      slot_header[slot] = slot_format[slot] == FORMAT_HEADER;
      slot_chunk[slot] = slot_format[slot] == FORMAT_DATA;
      slot_read[slot] = slot_header[slot] && slot_data[slot][3:0] == OPCODE_MEM_RD;
      slot_opens_line[slot] = slot_header[slot]
                              && (slot_data[slot][3:0] == OPCODE_MEM_WR || slot_data[slot][3:0] == OPCODE_MEM_DATA);
    end
  end

  // reads in slot order take the offers in order
  logic [1:0] read_before [3];
  logic       reads_one;
  logic       reads_two;
  logic       reads_three;

  assign read_before[0] = 2'd0;
  assign read_before[1] = {1'b0, slot_read[0]};
  assign read_before[2] = {1'b0, slot_read[0]} + {1'b0, slot_read[1]};
  assign reads_one = slot_read != 3'b000;
  assign reads_two = (slot_read[0] && slot_read[1]) || (slot_read[0] && slot_read[2]) || (slot_read[1] && slot_read[2]);
  assign reads_three = slot_read == 3'b111;

  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      case (read_before[slot])
        2'd0: push_slot_index[7 * slot +: 7] = alloc_index[6:0];
        2'd1: push_slot_index[7 * slot +: 7] = alloc_index[13:7];
        default: push_slot_index[7 * slot +: 7] = alloc_index[20:14];
      endcase
    end
  end

  assign alloc_record[63:0] = slot_read[0] ? slot_data[0][63:0] : slot_read[1] ? slot_data[1][63:0] : slot_data[2][63:0];
  assign alloc_record[127:64] = slot_read[0] && slot_read[1] ? slot_data[1][63:0] : slot_data[2][63:0];
  assign alloc_record[191:128] = slot_data[2][63:0];

  // room for the whole flit
  // Each threshold is tested on its own, so the space counts are compared while
  // the slots are still being decoded.
  logic beats_one;
  logic beats_two;
  logic room;

  assign beats_one = slot_valid != 3'b000;
  assign beats_two = (slot_valid[0] || slot_valid[1]) && slot_valid[2];
  assign room = flit_space != 4'd0
                && (!beats_one || beat_space >= 4'd1) && (!beats_two || beat_space >= 4'd2)
                && (!reads_one || (record_space >= 4'd1 && alloc_ready[0]))
                && (!reads_two || (record_space >= 4'd2 && alloc_ready[1]))
                && (!reads_three || (record_space >= 4'd3 && alloc_ready[2]));

  // presentation
  // Nothing is presented in the cycle of a bad verdict. A is compared with E in
  // that cycle all the same, so that a flit numbered E reports as refused.
  logic [7:0] arrival;
  logic       restore;
  logic       draining;
  logic       eligible;
  logic       candidate;
  logic       presented;

  assign restore = verdict_valid && !verdict_good;
  assign eligible = flit_valid && flit_aligned && link_run && flit_data[15:0] == ID_PROTOCOL;
  assign candidate = eligible && (restore ? flit_seq == rx_expected : flit_seq == arrival);
  assign presented = eligible && flit_seq == arrival && room && !restore && !draining && !init_enter;

  assign alloc_take = presented ? {reads_three, reads_two, reads_one} : 3'b000;
  assign alloc_seq = flit_seq;
  assign push_flit = presented;
  assign push_seq = flit_seq;
  assign push_slot_data = flit_data[527:144];
  assign push_slot_valid = slot_valid;
  assign push_slot_kind = slot_kind;
  assign push_slot_read = slot_read;

  // line rule
  // In the cycle of a bad verdict the line state is stale and the flit is refused
  // anyway, so its line error is not reported.
  logic [2:0] owed;
  logic [2:0] committed;
  logic [2:0] owed_after;
  logic       line_fault;

  always_comb begin
    owed_after = owed;
    line_fault = 1'b0;
    for (int slot = 0; slot < 3; slot++) begin
      if (slot_header[slot]) begin
        line_fault |= owed_after != 3'd0;
        owed_after = slot_opens_line[slot] ? 3'(LINE_CHUNKS) : 3'd0;
      end else if (slot_chunk[slot]) begin
        line_fault |= owed_after == 3'd0;
        owed_after = owed_after == 3'd0 ? 3'd0 : owed_after - 3'd1;
      end
    end
  end

  // snapshots of presented flits waiting for their verdict
  // The controller judges a flit three cycles after we present it, so at most
  // three are waiting, counting the one judged in this cycle.
  logic [2:0] snapshot [3];
  logic [1:0] snapshot_count;
  logic       judged;
  logic [1:0] snapshot_place;
  logic [1:0] waiting;
  logic       stop;

  assign judged = verdict_valid && snapshot_count != 2'd0;
  assign snapshot_place = snapshot_count - 2'(judged);
  assign waiting = snapshot_place + 2'(presented);
  assign stop = core_reset || !link_run || init_enter;

  always_ff @(posedge core_clk) begin
    if (stop) begin
      arrival <= 8'd0;
      owed <= 3'd0;
      committed <= 3'd0;
      snapshot_count <= 2'd0;
      draining <= 1'b0;
    end else begin
      if (restore) begin
        arrival <= rx_expected;
        owed <= committed;
      end else if (presented) begin
        arrival <= arrival + 8'd1;
        owed <= owed_after;
      end
      if (judged && verdict_good) begin
        committed <= snapshot[0];
      end
      snapshot_count <= waiting;
      draining <= (restore || draining) && snapshot_place != 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (judged) begin
      snapshot[0] <= snapshot[1];
      snapshot[1] <= snapshot[2];
    end
    if (presented) begin
      snapshot[snapshot_place] <= owed_after;
    end
  end

  // results at cycle 4
  logic stage_valid;
  logic stage_presented;
  logic stage_refused;
  logic stage_line_error;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
      stage_presented <= 1'b0;
      stage_refused <= 1'b0;
      stage_line_error <= 1'b0;
      up_valid <= 1'b0;
      up_presented <= 1'b0;
      up_refused <= 1'b0;
      up_line_error <= 1'b0;
    end else begin
      stage_valid <= flit_valid;
      stage_presented <= presented;
      stage_refused <= candidate && !presented;
      stage_line_error <= candidate && line_fault && !restore;
      up_valid <= stage_valid;
      up_presented <= stage_presented;
      up_refused <= stage_refused;
      up_line_error <= stage_line_error;
    end
  end

  // rx_room promises room for the flit whose last beat is read now and for one
  // other flit that may push before it. Flits reach us at least two cycles apart
  // (a flit is longer than two beats), so no more than one can.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      rx_room <= 1'b0;
    end else begin
      rx_room <= !link_run || (beat_space >= 4'd4 && flit_space >= 4'd2 && record_space >= 4'd6);
    end
  end

endmodule
