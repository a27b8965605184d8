// Outstanding-read tracker
//
// We keep flops per entry (valid, speculative, cancel, delivered, stored and the
// flit's sequence number) and the 64-bit read headers in the 128x64 macro. Three
// free entries are always on offer, so one flit can take three in a cycle, and
// two priority encoders (lowest and highest free index) refill the offers from
// registered state. A take is registered before it sets the entries, which keeps
// the unpacker's decision off the 128-entry fanout. Records reach the macro
// through a queue of flops at one write a cycle, and an entry counts as stored
// once its record has left the queue.
module cxl_llr_tracker #(
  parameter int TRACKER_DEPTH = 128
) (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  // allocation by the unpacker (cycle 2)
  output logic [20:0]  alloc_index,
  output logic [2:0]   alloc_ready,
  output logic [3:0]   record_space,
  input  logic [2:0]   alloc_take,
  input  logic [7:0]   alloc_seq,
  input  logic [191:0] alloc_record,

  // reads offered at tl_req, from the request port
  input  logic [1:0]   deliver_valid,
  input  logic [13:0]  deliver_index,

  // sequence controller (cycle 5)
  input  logic         verdict_valid,
  input  logic         verdict_good,
  input  logic [7:0]   verdict_seq,
  input  logic         init_enter,

  // packer
  input  logic         trk_lookup_valid,
  input  logic [6:0]   trk_lookup_index,
  output logic         trk_entry_valid,
  output logic         trk_entry_spec,
  output logic         trk_entry_cancel,
  output logic         trk_entry_stored,
  output logic [63:0]  trk_record,
  input  logic         trk_free_valid,
  input  logic [6:0]   trk_free_index,

  // registers
  output logic [7:0]   tracker_count
);

  import cxl_llr_pkg::*;

  localparam int INDEX_SPACE = 1 << TRACKER_INDEX_BITS;
  localparam int QUEUE_DEPTH = 12;

  function automatic logic [TRACKER_DEPTH-1:0] decode(input logic [6:0] index, input logic enable);
    logic [TRACKER_DEPTH-1:0] hit;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      hit[entry] = enable && index == 7'(entry);
    end
    return hit;
  endfunction

  // Lowest or highest set bit as a tree of 2:1 choices, seven levels deep.
  // Returns {found, index}.
  function automatic logic [7:0] first_set(input logic [INDEX_SPACE-1:0] candidates, input logic from_top);
    logic [INDEX_SPACE-1:0] found;
    logic [6:0]             position [INDEX_SPACE];
    logic                   upper;
    found = candidates;
    for (int node = 0; node < INDEX_SPACE; node++) begin
      position[node] = 7'd0;
    end
    for (int level = 0; level < 7; level++) begin
      for (int node = 0; node < (INDEX_SPACE >> (level + 1)); node++) begin
        upper = from_top ? found[2 * node + 1] : !found[2 * node];
        position[node] = upper ? position[2 * node + 1] | 7'(1 << level) : position[2 * node];
        found[node] = found[2 * node] | found[2 * node + 1];
      end
    end
    return {found[0], position[0]};
  endfunction

  function automatic logic [3:0] queue_step(input logic [3:0] position, input logic [1:0] amount);
    logic [4:0] sum;
    sum = 5'(position) + 5'(amount);
    return sum >= 5'(QUEUE_DEPTH) ? 4'(sum - 5'(QUEUE_DEPTH)) : 4'(sum);
  endfunction

  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [1:0] pair [8];
    logic [2:0] quad [4];
    logic [3:0] octet [2];
    for (int i = 0; i < 8; i++) begin
      pair[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      quad[i] = {1'b0, pair[2 * i]} + {1'b0, pair[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      octet[i] = {1'b0, quad[2 * i]} + {1'b0, quad[2 * i + 1]};
    end
    return {1'b0, octet[0]} + {1'b0, octet[1]};
  endfunction

  // entry flops
  logic [TRACKER_DEPTH-1:0] entry_valid;
  logic [TRACKER_DEPTH-1:0] entry_spec;
  logic [TRACKER_DEPTH-1:0] entry_cancel;
  logic [TRACKER_DEPTH-1:0] entry_delivered;
  logic [TRACKER_DEPTH-1:0] entry_stored;
  logic [7:0]               entry_seq [TRACKER_DEPTH];

  // offers
  logic [6:0] offer_index [3];
  logic [2:0] offer_ready;

  assign alloc_index = {offer_index[2], offer_index[1], offer_index[0]};
  assign alloc_ready = offer_ready;

  // takes of the last cycle (cycle 3)
  logic [2:0]   taking;
  logic [6:0]   taking_index [3];
  logic [7:0]   taking_seq;
  logic [191:0] taking_record;
  logic [1:0]   taking_count;
  logic         good_verdict;
  logic         bad_verdict;
  logic         drop_take;

  // A take registered in the cycle of a bad verdict or of init_enter belongs to a
  // flit presented after the failing one, so it is dropped and its entries stay free.
  assign good_verdict = verdict_valid && verdict_good;
  assign bad_verdict = verdict_valid && !verdict_good;
  assign drop_take = bad_verdict || init_enter;
  assign taking_count = {1'b0, taking[0]} + {1'b0, taking[1]} + {1'b0, taking[2]};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      taking <= 3'b000;
    end else begin
      taking <= alloc_take;
    end
  end

  // take payload, one gated clock per take
  // Takes are prefixes, but the first gate opens on any take, so taking_seq
  // still follows a take of another shape.
  logic [2:0] take_load;
  logic [2:0] take_clock;

  assign take_load = {alloc_take[2], alloc_take[1], alloc_take != 3'b000};

  for (genvar k = 0; k < 3; k++) begin : take_store
    logic [6:0]  index;
    logic [63:0] record;

    cxl_llr_clock_gate gate (
      .clock       (core_clk),
      .enable      (take_load[k]),
      .scan_en     (scan_en),
      .gated_clock (take_clock[k])
    );

    always_ff @(posedge take_clock[k]) begin
      index <= offer_index[k];
      record <= alloc_record[64 * k +: 64];
    end

    assign taking_index[k] = index;
    assign taking_record[64 * k +: 64] = record;
  end

  always_ff @(posedge take_clock[0]) begin
    taking_seq <= alloc_seq;
  end

  // record queue
  logic [6:0]  queue_index [QUEUE_DEPTH];
  logic [63:0] queue_record [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [3:0]  queue_count;
  logic        queue_write;
  logic [1:0]  queued_count;
  logic [1:0]  taken_count;
  logic [6:0]  head_index;
  logic [63:0] head_record;

  assign queue_write = queue_count != 4'd0;
  assign queued_count = drop_take ? 2'd0 : taking_count;
  assign taken_count = {1'b0, alloc_take[0]} + {1'b0, alloc_take[1]} + {1'b0, alloc_take[2]};
  assign record_space = 4'(QUEUE_DEPTH) - queue_count - 4'(taking_count);

  always_comb begin
    head_index = queue_index[0];
    head_record = queue_record[0];
    for (int place = 1; place < QUEUE_DEPTH; place++) begin
      if (queue_head == 4'(place)) begin
        head_index = queue_index[place];
        head_record = queue_record[place];
      end
    end
  end

  // entry events
  // A dropped take still writes the entry's other flops, which mean nothing while
  // valid is low, so drop_take only reaches valid and stored.
  logic [TRACKER_DEPTH-1:0] claimed;
  logic [TRACKER_DEPTH-1:0] taken;
  logic [TRACKER_DEPTH-1:0] reserved;
  logic [TRACKER_DEPTH-1:0] delivered;
  logic [TRACKER_DEPTH-1:0] freed;
  logic [TRACKER_DEPTH-1:0] written;
  logic [TRACKER_DEPTH-1:0] seq_match;
  logic [TRACKER_DEPTH-1:0] swept;

  always_comb begin
    claimed = '0;
    reserved = '0;
    for (int k = 0; k < 3; k++) begin
      claimed |= decode(taking_index[k], taking[k]);
      reserved |= decode(offer_index[k], offer_ready[k]) | decode(taking_index[k], taking[k]);
    end
    taken = drop_take ? '0 : claimed;
  end

  assign delivered = entry_delivered
                   | decode(deliver_index[6:0], deliver_valid[0])
                   | decode(deliver_index[13:7], deliver_valid[1]);
  assign freed = decode(trk_free_index, trk_free_valid);
  assign written = decode(head_index, queue_write);

  always_comb begin
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      seq_match[entry] = good_verdict && entry_seq[entry] == verdict_seq;
    end
  end

  // A bad verdict reaches every speculative entry, because all of them belong to
  // the failing flit or to flits presented after it. A read offered at the port
  // in this very cycle already counts as delivered.
  assign swept = entry_valid & (init_enter ? {TRACKER_DEPTH{1'b1}} : bad_verdict ? entry_spec : '0);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      entry_valid <= '0;
      entry_stored <= '1;
    end else begin
      entry_valid <= taken | (entry_valid & ~freed & ~(swept & ~delivered));
      entry_stored <= ~taken & (entry_stored | written);
    end
  end

  always_ff @(posedge core_clk) begin
    entry_spec <= claimed | (entry_spec & ~swept & ~seq_match);
    entry_cancel <= ~claimed & (entry_cancel | (swept & delivered));
    entry_delivered <= ~claimed & delivered;
  end

  // sequence numbers, one gated clock per entry
  for (genvar entry = 0; entry < TRACKER_DEPTH; entry++) begin : seq_store
    logic       seq_clock;
    logic [7:0] seq;

    cxl_llr_clock_gate gate (
      .clock       (core_clk),
      .enable      (claimed[entry]),
      .scan_en     (scan_en),
      .gated_clock (seq_clock)
    );

    always_ff @(posedge seq_clock) begin
      seq <= taking_seq;
    end

    assign entry_seq[entry] = seq;
  end

  // free-entry search
  // Offered entries and those taken last cycle are not free yet. An entry whose
  // record is still queued is not offered again, so a stale write can never mark
  // a new allocation as stored.
  logic [INDEX_SPACE-1:0] searchable;
  logic                   low_found;
  logic [6:0]             low_index;
  logic                   high_found;
  logic [6:0]             high_index;

  always_comb begin
    searchable = '0;
    searchable[TRACKER_DEPTH-1:0] = ~entry_valid & entry_stored & ~reserved;
  end

  assign {low_found, low_index} = first_set(searchable, 1'b0);
  assign {high_found, high_index} = first_set(searchable, 1'b1);

  // offer refill
  // Offers and the unpacker's takes are both prefixes. What is left of the offers
  // moves down and the new finds fill in behind it. The four outcomes are built
  // from registers, and the late take only picks one of them.
  logic [1:0]  ready_count;
  logic [23:0] offer_packed;
  logic [15:0] found_packed;
  logic [23:0] refill [4];
  logic [1:0]  remaining;
  logic [23:0] next_packed;

  assign ready_count = {1'b0, offer_ready[0]} + {1'b0, offer_ready[1]} + {1'b0, offer_ready[2]};

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      offer_packed[8 * k +: 8] = offer_ready[k] ? {1'b1, offer_index[k]} : 8'd0;
    end
    found_packed[7:0] = low_found ? {1'b1, low_index} : 8'd0;
    found_packed[15:8] = high_found && high_index != low_index ? {1'b1, high_index} : 8'd0;
    for (int count = 0; count < 4; count++) begin
      remaining = ready_count - 2'(count);
      refill[count] = (offer_packed >> (8 * count)) | ({8'd0, found_packed} << {remaining, 3'b000});
    end
    next_packed = refill[taken_count];
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      offer_ready <= '0;
    end else begin
      offer_ready <= {next_packed[23], next_packed[15], next_packed[7]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < 3; k++) begin
      offer_index[k] <= next_packed[8 * k +: 7];
    end
  end

  // record queue to the macro
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_step(queue_head, {1'b0, queue_write});
      queue_tail <= queue_step(queue_tail, queued_count);
      queue_count <= queue_count + 4'(queued_count) - 4'(queue_write);
    end
  end

  // queue slots, each on its own gated clock
  // The three takes of a cycle land in three different slots, so a slot picks
  // at most one of them.
  logic [2:0]             slot_take [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] slot_write;

  always_comb begin
    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      for (int k = 0; k < 3; k++) begin
        slot_take[place][k] = taking[k] && queue_step(queue_tail, 2'(k)) == 4'(place);
      end
      slot_write[place] = slot_take[place] != 3'b000;
    end
  end

  for (genvar place = 0; place < QUEUE_DEPTH; place++) begin : queue_store
    logic        slot_clock;
    logic [6:0]  index;
    logic [63:0] record;

    cxl_llr_clock_gate gate (
      .clock       (core_clk),
      .enable      (slot_write[place]),
      .scan_en     (scan_en),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      index <= slot_take[place][2] ? taking_index[2] : slot_take[place][1] ? taking_index[1] : taking_index[0];
      record <= slot_take[place][2] ? taking_record[191:128] : slot_take[place][1] ? taking_record[127:64] : taking_record[63:0];
    end

    assign queue_index[place] = index;
    assign queue_record[place] = record;
  end

  cxl_llr_tracker_ram records (
    .core_clk      (core_clk),
    .write_enable  (queue_write),
    .write_address (head_index),
    .write_data    (head_record),
    .read_enable   (trk_lookup_valid),
    .read_address  (trk_lookup_index),
    .read_data     (trk_record)
  );

  // look-up for the packer
  logic [INDEX_SPACE-1:0] valid_space;
  logic [INDEX_SPACE-1:0] spec_space;
  logic [INDEX_SPACE-1:0] cancel_space;
  logic [INDEX_SPACE-1:0] stored_space;

  always_comb begin
    valid_space = '0;
    spec_space = '0;
    cancel_space = '0;
    stored_space = '0;
    valid_space[TRACKER_DEPTH-1:0] = entry_valid;
    spec_space[TRACKER_DEPTH-1:0] = entry_spec;
    cancel_space[TRACKER_DEPTH-1:0] = entry_cancel;
    stored_space[TRACKER_DEPTH-1:0] = entry_stored;
  end

  // spec and cancel are undefined on a free entry, so they are masked with valid
  always_ff @(posedge core_clk) begin
    trk_entry_valid <= valid_space[trk_lookup_index];
    trk_entry_spec <= valid_space[trk_lookup_index] && spec_space[trk_lookup_index];
    trk_entry_cancel <= valid_space[trk_lookup_index] && cancel_space[trk_lookup_index];
    trk_entry_stored <= stored_space[trk_lookup_index];
  end

  // entry count, two stages
  logic [4:0] group_count [8];

  always_ff @(posedge core_clk) begin
    for (int group = 0; group < 8; group++) begin
      group_count[group] <= count_ones(valid_space[16 * group +: 16]);
    end
    tracker_count <= ((8'(group_count[0]) + 8'(group_count[1])) + (8'(group_count[2]) + 8'(group_count[3])))
                   + ((8'(group_count[4]) + 8'(group_count[5])) + (8'(group_count[6]) + 8'(group_count[7])));
  end

endmodule
