// Response packer
//
// We register response beats at the port in a two-place buffer and look up
// the tracker entry of a MemData header while its beat waits at the head.
// In the next stage the tracker's answer decides whether the header takes
// the entry's tag and metadata, waits for its verdict, or is dropped with
// its four data chunks. The slots that survive are packed three to a flit
// in arrival order, and a flit is offered when it is full or when no slot
// followed its last one. Each offered slot carries its parity, formed as the
// slot is loaded, so that the replay buffer writes it without an XOR tree.

module cxl_llr_packer
  import cxl_llr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_en,
  input  logic                 core_reset,

  // response port
  input  logic                 tl_rsp_valid,
  output logic                 tl_rsp_ready,
  input  logic [BEAT_BITS-1:0] tl_rsp_data,
  input  logic [1:0]           tl_rsp_slot_valid,
  input  logic [1:0]           tl_rsp_slot_kind,
  input  logic [6:0]           tl_rsp_index,

  // tracker look-up (state and record one cycle later) and free
  output logic                 trk_lookup_valid,
  output logic [6:0]           trk_lookup_index,
  input  logic                 trk_entry_valid,
  input  logic                 trk_entry_spec,
  input  logic                 trk_entry_cancel,
  input  logic                 trk_entry_stored,
  input  logic [63:0]          trk_record,
  output logic                 trk_free_valid,
  output logic [6:0]           trk_free_index,

  // sequence controller
  input  logic                 link_run_next,
  input  logic                 replay_active,
  input  logic                 tx_window_full,
  input  logic                 tx_flush,

  // packed flit to the transmit select
  output logic                 pack_valid,
  output logic [383:0]         pack_slots,      // slot 1 in [127:0]
  output logic [5:0]           pack_formats,    // slot 1 in [1:0]
  output logic [2:0]           pack_slot_parity,  // slot 1 in [0]
  output logic                 pack_format_parity,
  input  logic                 pack_take,

  // event: MemData to an entry that is not valid
  output logic                 protocol_error
);

  typedef struct packed {
    logic [BEAT_BITS-1:0] data;
    logic [1:0]           slot_valid;
    logic [1:0]           slot_kind;
    logic [6:0]           index;
    logic [1:0]           mem_data;
  } beat_t;

  function automatic logic [1:0] mem_data_slots(input logic [BEAT_BITS-1:0] data,
                                                 input logic [1:0] slot_valid,
                                                 input logic [1:0] slot_kind);
    logic [1:0] slots;
    for (int slot = 0; slot < 2; slot++) begin
      slots[slot] = slot_valid[slot] && !slot_kind[slot]
                    && data[SLOT_BITS * slot +: 4] == OPCODE_MEM_DATA;
    end
    return slots;
  endfunction

  // Our own copy of the sequence controller's link_run, from the same next
  // state, so that tl_rsp_ready and the flushes start from a register here.
  // Synthesis must keep it apart from the controller's register.
  logic link_run;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      link_run <= 1'b0;
    end else begin
      link_run <= link_run_next;
    end
  end

  logic flush;

  assign flush = tx_flush || !link_run;

  // port buffer
  beat_t [1:0] buffer;
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  buffer_count;
  logic [1:0]  buffer_count_next;
  logic        push;
  logic        pop;
  beat_t       head;
  logic        head_valid;

  assign push = tl_rsp_valid && tl_rsp_ready;
  assign head = buffer[read_pointer];
  assign head_valid = buffer_count != 2'd0;
  assign buffer_count_next = buffer_count + 2'(push) - 2'(pop);

  // Outside RUN a beat's headers are dropped as it is taken, all but a
  // MemData, which still needs its look-up to free a cancelled entry or to
  // report a missing one. Its chunks follow it out at the look-up.
  logic [1:0] taken_mem_data;
  logic [1:0] taken_slot_valid;

  assign taken_mem_data = mem_data_slots(tl_rsp_data, tl_rsp_slot_valid, tl_rsp_slot_kind);

  for (genvar slot = 0; slot < 2; slot++) begin : taken_slot
    assign taken_slot_valid[slot] = tl_rsp_slot_valid[slot]
                                    && (link_run || tl_rsp_slot_kind[slot] || taken_mem_data[slot]);
  end

  // buffer entries, each on its own gated clock
  logic [1:0] buffer_write;

  for (genvar entry = 0; entry < 2; entry++) begin : buffer_entry
    logic  entry_clock;
    beat_t beat;

    assign buffer_write[entry] = push && write_pointer == 1'(entry);

    cxl_llr_clock_gate gate (
      .clock       (core_clk),
      .enable      (buffer_write[entry]),
      .scan_en     (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat <= '{
        data: tl_rsp_data,
        slot_valid: taken_slot_valid,
        slot_kind: tl_rsp_slot_kind,
        index: tl_rsp_index,
        mem_data: taken_mem_data
      };
    end

    assign buffer[entry] = beat;
  end

  // The ready flop looks one cycle ahead: with at most one beat left in the
  // buffer, a beat taken in the next cycle always has a place.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      buffer_count <= '0;
      tl_rsp_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ push;
      read_pointer <= read_pointer ^ pop;
      buffer_count <= buffer_count_next;
      tl_rsp_ready <= !link_run
                      || (buffer_count_next != 2'd2 && !replay_active && !tx_window_full);
    end
  end

  // look-up stage
  logic       lookup_valid;
  beat_t      lookup_beat;
  logic       lookup_result;
  logic       lookup_needed;
  logic       lookup_advance;
  logic       lookup_waits;

  // The look-up normally comes from the head, so its answer arrives with the
  // beat. A beat that had to wait re-issues its own look-up and is judged a
  // cycle later.
  assign lookup_needed = lookup_valid && |lookup_beat.mem_data && !lookup_result;
  assign trk_lookup_valid = lookup_needed || (head_valid && |head.mem_data);
  assign trk_lookup_index = lookup_needed ? lookup_beat.index : head.index;

  // outcome of a MemData header
  logic accepted;
  logic dropped;
  logic waits_for_tracker;

  always_comb begin
    accepted = 1'b0;
    dropped = 1'b0;
    waits_for_tracker = 1'b0;
    if (|lookup_beat.mem_data) begin
      if (!lookup_result) begin
        waits_for_tracker = 1'b1;
      end else if (!link_run || !trk_entry_valid || trk_entry_cancel) begin
        dropped = 1'b1;
      end else if (trk_entry_spec || !trk_entry_stored) begin
        waits_for_tracker = 1'b1;
      end else begin
        accepted = 1'b1;
      end
    end
  end

  // slots kept, with the data chunks of a dropped line
  logic [2:0]                chunks_to_drop;
  logic [2:0]                chunks_to_drop_next;
  logic [1:0]                keep;
  logic [1:0][SLOT_BITS-1:0] slots;

  always_comb begin
    chunks_to_drop_next = chunks_to_drop;
    keep = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (lookup_beat.slot_valid[slot]) begin
        if (lookup_beat.mem_data[slot] && dropped) begin
          chunks_to_drop_next = 3'(LINE_CHUNKS);
        end else if (lookup_beat.slot_kind[slot] && chunks_to_drop_next != 3'd0) begin
          chunks_to_drop_next = chunks_to_drop_next - 3'd1;
        end else begin
          keep[slot] = link_run;
        end
      end
    end
  end

  always_comb begin
    slots = lookup_beat.data;
    for (int slot = 0; slot < 2; slot++) begin
      if (lookup_beat.mem_data[slot]) begin
        slots[slot][23:4] = trk_record[23:4];
      end
    end
  end

  // pack stage
  logic                      pack_stage_valid;
  logic                      pack_stage_ready;
  logic [1:0][SLOT_BITS-1:0] pack_stage_slots;
  logic [1:0][1:0]           pack_stage_formats;
  logic                      pack_stage_two;

  assign lookup_waits = waits_for_tracker || (|keep && !pack_stage_ready);
  assign lookup_advance = lookup_valid && !lookup_waits;
  assign pop = head_valid && (!lookup_valid || lookup_advance);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_valid <= 1'b0;
      lookup_result <= 1'b0;
      chunks_to_drop <= '0;
      trk_free_valid <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      if (pop) begin
        lookup_valid <= 1'b1;
        lookup_result <= 1'b1;
      end else begin
        lookup_valid <= lookup_valid && !lookup_advance;
        lookup_result <= lookup_needed;
      end
      if (lookup_advance) begin
        chunks_to_drop <= chunks_to_drop_next;
      end
      trk_free_valid <= lookup_advance && (accepted || (dropped && trk_entry_valid));
      protocol_error <= lookup_advance && dropped && !trk_entry_valid;
    end
  end

  // look-up beat on a clock gated by pop
  logic lookup_clock;

  cxl_llr_clock_gate lookup_gate (
    .clock       (core_clk),
    .enable      (pop),
    .scan_en     (scan_en),
    .gated_clock (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lookup_beat <= head;
  end

  always_ff @(posedge core_clk) begin
    trk_free_index <= lookup_beat.index;
  end

  // Kept slots move to the pack stage in order, slot A first.
  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      pack_stage_valid <= 1'b0;
    end else if (pack_stage_ready) begin
      pack_stage_valid <= lookup_advance && |keep;
    end
  end

  // pack stage on a clock gated by pack_stage_ready
  logic stage_clock;

  cxl_llr_clock_gate stage_gate (
    .clock       (core_clk),
    .enable      (pack_stage_ready),
    .scan_en     (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    pack_stage_slots[0] <= keep[0] ? slots[0] : slots[1];
    pack_stage_slots[1] <= slots[1];
    pack_stage_formats[0] <= (keep[0] ? lookup_beat.slot_kind[0] : lookup_beat.slot_kind[1])
                             ? FORMAT_DATA : FORMAT_HEADER;
    pack_stage_formats[1] <= lookup_beat.slot_kind[1] ? FORMAT_DATA : FORMAT_HEADER;
    pack_stage_two <= &keep;
  end

  // open flit and the offered flit
  logic [1:0][SLOT_BITS-1:0] open_slots;
  logic [1:0][1:0]           open_formats;
  logic [1:0]                open_count;
  logic [2:0]                total;
  logic                      output_free;
  logic                      close_full;
  logic                      close_idle;

  assign total = 3'(open_count) + (pack_stage_two ? 3'd2 : 3'd1);
  assign output_free = !pack_valid || pack_take;
  assign close_full = pack_stage_valid && total >= 3'd3 && output_free;
  assign close_idle = !pack_stage_valid && open_count != 2'd0 && output_free;
  assign pack_stage_ready = !pack_stage_valid || total < 3'd3 || output_free;

  // all slots in arrival order: open ones first, then the pack stage
  logic [3:0][SLOT_BITS-1:0] line_slots;
  logic [3:0][1:0]           line_formats;
  logic                      source;

  always_comb begin
    line_slots = '0;
    line_formats = '0;
    source = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      source = 1'(2'(slot) - open_count);
      if (slot < 2 && 2'(slot) < open_count) begin
        line_slots[slot] = open_slots[slot];
        line_formats[slot] = open_formats[slot];
      end else if (pack_stage_valid && 3'(slot) < total) begin
        line_slots[slot] = pack_stage_slots[source];
        line_formats[slot] = pack_stage_formats[source];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      open_count <= '0;
    end else if (close_full) begin
      open_count <= 2'(total - 3'd3);
    end else if (close_idle) begin
      open_count <= '0;
    end else if (pack_stage_valid && pack_stage_ready) begin
      open_count <= 2'(total);
    end
  end

  // open slots, each on its own gated clock
  logic                 open_load_first;
  logic                 open_load_second;
  logic                 open_first_clock;
  logic                 open_second_clock;
  logic [SLOT_BITS-1:0] open_first_slot;
  logic [SLOT_BITS-1:0] open_second_slot;
  logic [1:0]           open_first_format;
  logic [1:0]           open_second_format;

  // A stage move without a close leaves at most one slot open. The first
  // slot would then reload its own value, so its gate stays shut, and the
  // second slot always takes its data from the stage.
  assign open_load_first = close_full || (pack_stage_valid && pack_stage_ready && open_count == 2'd0);
  assign open_load_second = !close_full && pack_stage_valid && pack_stage_ready;

  cxl_llr_clock_gate open_first_gate (
    .clock       (core_clk),
    .enable      (open_load_first),
    .scan_en     (scan_en),
    .gated_clock (open_first_clock)
  );

  cxl_llr_clock_gate open_second_gate (
    .clock       (core_clk),
    .enable      (open_load_second),
    .scan_en     (scan_en),
    .gated_clock (open_second_clock)
  );

  always_ff @(posedge open_first_clock) begin
    open_first_slot <= close_full ? line_slots[3] : pack_stage_slots[0];
    open_first_format <= close_full ? line_formats[3] : pack_stage_formats[0];
  end

  always_ff @(posedge open_second_clock) begin
    if (open_count[0]) begin
      open_second_slot <= pack_stage_slots[0];
      open_second_format <= pack_stage_formats[0];
    end else begin
      open_second_slot <= pack_stage_two ? pack_stage_slots[1] : '0;
      open_second_format <= pack_stage_two ? pack_stage_formats[1] : '0;
    end
  end

  assign open_slots = {open_second_slot, open_first_slot};
  assign open_formats = {open_second_format, open_first_format};

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      pack_valid <= 1'b0;
    end else if (close_full || close_idle) begin
      pack_valid <= 1'b1;
    end else if (pack_take) begin
      pack_valid <= 1'b0;
    end
  end

  // Offered slots, one gated clock per slot. The parity bits sit in the same
  // banks as the slots they cover and load with them, so they stay right while
  // a replay holds the offered flit and for flits offered back to back.
  logic pack_load;

  assign pack_load = close_full || close_idle;

  for (genvar slot = 0; slot < 3; slot++) begin : pack_slot
    logic                 slot_clock;
    logic [SLOT_BITS-1:0] data;
    logic [1:0]           format;
    logic                 parity;

    cxl_llr_clock_gate gate (
      .clock       (core_clk),
      .enable      (pack_load),
      .scan_en     (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      data <= line_slots[slot];
      format <= line_formats[slot];
      parity <= ^line_slots[slot];
    end

    // formats of all three slots, in the header of the flit
    if (slot == 0) begin : header
      logic format_parity;

      always_ff @(posedge slot_clock) begin
        format_parity <= ^line_formats[2:0];
      end

      assign pack_format_parity = format_parity;
    end

    assign pack_slots[SLOT_BITS * slot +: SLOT_BITS] = data;
    assign pack_formats[2 * slot +: 2] = format;
    assign pack_slot_parity[slot] = parity;
  end

endmodule
