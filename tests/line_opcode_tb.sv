// Directed bench of the line rule over every message opcode, seen at the ports
//
// Only MemWr (2) and MemData (8) are followed by the four data chunks of a
// line; every other opcode is followed by none (Interface, Messages). The
// locked bench's host sends MemRd, MemWr and one pass-through opcode, so this
// bench sends the rest from the host, in every slot position:
//
//   +case=headers  every pass-through opcode (0, 3 to 7, 9 to 15) as a header
//                  in slot 1, 2 and 3, each followed at once by another
//                  header, in the same flit or at the start of the next. No
//                  flit is malformed: each message reaches the transaction
//                  layer once, every verdict is good, and CRC_ERRORS and
//                  RETRIES_SENT stay 0.
//   +case=chunks   every opcode but MemWr and MemData as a header in slot 1,
//                  2 and 3, followed at once by a data chunk (in slot 3's
//                  case, the first slot of the next flit). The flit that
//                  holds the chunk is malformed: it gets a bad verdict before
//                  any good one, CRC_ERRORS and RETRIES_SENT count one each,
//                  and STATUS shows crc_error. The host's replay of that
//                  number carries the flit without the chunk, which is then
//                  accepted.
//
// MemData travels from the device only, so the host sends no header with
// opcode 8; a MemWr line with its chunks ends the first case.

module line_opcode_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  `include "tests/directed_harness.svh"

  localparam logic [3:0] PASS_THROUGH[13] = '{4'd0, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13,
                                               4'd14, 4'd15};
  localparam logic [3:0] NO_LINE[14] = '{4'd0, 4'd1, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7, 4'd9, 4'd10, 4'd11, 4'd12, 4'd13,
                                          4'd14, 4'd15};

  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  // verdicts at the port, in order
  logic [7:0] verdict_seqs[$];
  bit verdict_goods[$];
  int bad_verdicts = 0;

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1 && tl_verdict_valid === 1'b1) begin
      verdict_seqs.push_back(tl_verdict_seq);
      verdict_goods.push_back(tl_verdict_good === 1'b1);
      if (tl_verdict_good !== 1'b1) bad_verdicts++;
    end
  end

  // A message header of the host with a free tag. Its opcode is code and the
  // model expects it at the transaction layer once.
  function automatic slot_t host_header(logic [3:0] code);
    transaction item;
    slot_t header;
    item = new();
    header = {$urandom(), $urandom(), $urandom(), $urandom()};
    header[3:0] = code;
    header[19:4] = partner.free_tag();
    item.header = header;
    item.is_read = code == OPCODE_MEM_RD;
    item.is_write = code == OPCODE_MEM_WR;
    model.add_transaction(item);
    return header;
  endfunction

  function automatic slot_t chunk();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // a MemWr header and its line, which the model expects to be written once
  function automatic void queue_write();
    transaction item;
    slot_t header;
    item = new();
    header = {$urandom(), $urandom(), $urandom(), $urandom()};
    header[3:0] = OPCODE_MEM_WR;
    header[19:4] = partner.free_tag();
    item.header = header;
    item.is_write = 1;
    for (int number = 0; number < 4; number++) item.data[number] = chunk();
    model.add_transaction(item);
    queue_slot(FORMAT_HEADER, header);
    for (int number = 0; number < 4; number++) queue_slot(FORMAT_DATA, item.data[number]);
  endfunction

  // Queues slots for the host's next flits. The host packs them three to a
  // flit in this order, since they are queued at once and it has no other.
  function automatic void queue_slot(logic [1:0] format, slot_t content);
    partner.pending_formats.push_back(format);
    partner.pending_slots.push_back(content);
  endfunction

  // Waits until the host has numbered flit seq. A flit that it never sends
  // gets no verdict, which expect_failed_once reports.
  task automatic wait_first_send(logic [7:0] seq);
    for (int waited = 0; waited < 2000 && partner.next_seq != seq + 8'd1; waited++) @(posedge rx_clk);
  endtask

  // The first verdict that names seq at or after position from in the
  // verdict list must be bad, and a good one must follow it.
  function automatic void expect_failed_once(int from, logic [7:0] seq, string what);
    int first;
    int good;
    first = -1;
    good = -1;
    for (int index = from; index < verdict_seqs.size(); index++) begin
      if (verdict_seqs[index] != seq) continue;
      if (first < 0) first = index;
      else if (verdict_goods[index] && good < 0) good = index;
    end
    if (first < 0) error($sformatf("%s: flit %0d got no verdict", what, seq));
    else if (verdict_goods[first]) error($sformatf("%s: flit %0d was judged good", what, seq));
    else if (good < 0) error($sformatf("%s: the replay of flit %0d was not judged good", what, seq));
  endfunction

  task automatic expect_counters(int failures, string what);
    logic [31:0] value;
    reg_read(REG_CRC_ERRORS, value);
    if (value[15:0] != 16'(failures)) error($sformatf("%s: CRC_ERRORS reads %0d, %0d malformed flits sent", what, value[15:0], failures));
    reg_read(REG_RETRIES_SENT, value);
    if (value[15:0] != 16'(failures)) error($sformatf("%s: RETRIES_SENT reads %0d, %0d malformed flits sent", what, value[15:0], failures));
    reg_read(REG_STATUS, value);
    if (value[11] !== (failures != 0)) error($sformatf("%s: STATUS reads %h, crc_error %0d expected", what, value, failures != 0));
    if (value[8] !== 1'b0) error($sformatf("%s: STATUS reads %h with link_error set", what, value));
  endtask

  // Every pass-through opcode in every slot, each followed by a header: the
  // 39 headers fill 13 flits, header i in slot i mod 3, with opcode i mod 13.
  task automatic case_headers();
    for (int index = 0; index < 39; index++) queue_slot(FORMAT_HEADER, host_header(PASS_THROUGH[index % 13]));
    queue_write();
    queue_slot(FORMAT_HEADER, host_header(OPCODE_MEM_RD));
    drain("pass-through headers");
    if (bad_verdicts != 0) error($sformatf("%0d bad verdicts for flits that keep the line rule", bad_verdicts));
    if (verdict_seqs.size() != 15) error($sformatf("%0d verdicts for 15 flits", verdict_seqs.size()));
    if (model.outstanding() != 0) error($sformatf("%0d messages did not reach the transaction layer", model.outstanding()));
    expect_counters(0, "pass-through headers");
    $display("bench: 39 pass-through headers in 13 flits, then a write and a read: %0d verdicts, %0d bad", verdict_seqs.size(), bad_verdicts);
  endtask

  // A header of opcode code in slot position (1 to 3), a data chunk at once
  // after it. Returns the number of the malformed flit.
  task automatic send_chunk_after(logic [3:0] code, int position, output logic [7:0] bad_seq);
    logic [7:0] seq;
    logic [1:0] formats[3];
    slot_t slots[3];
    string what;
    what = $sformatf("opcode %0d in slot %0d", code, position);
    seq = partner.next_seq;
    for (int slot = 1; slot < position; slot++) queue_slot(FORMAT_HEADER, host_header(OPCODE_CREDIT));
    queue_slot(FORMAT_HEADER, host_header(code));
    queue_slot(FORMAT_DATA, chunk());
    bad_seq = position == 3 ? seq + 8'd1 : seq;
    wait_first_send(bad_seq);
    // The replay carries the same number without the chunk.
    for (int slot = 0; slot < 3; slot++) begin
      formats[slot] = slot_format(partner.replay_flits[bad_seq], slot + 1);
      slots[slot] = flit_slot(partner.replay_flits[bad_seq], slot + 1);
      if (formats[slot] == FORMAT_DATA) formats[slot] = FORMAT_EMPTY;
    end
    partner.replay_flits[bad_seq] = protocol_flit(bad_seq, formats, slots);
    model.host_flit_sent(bad_seq, partner.replay_flits[bad_seq]);
    drain(what);
  endtask

  task automatic case_chunks();
    logic [7:0] bad_seq;
    int from;
    int failures;
    failures = 0;
    foreach (NO_LINE[index]) begin
      for (int position = 1; position <= 3; position++) begin
        from = verdict_seqs.size();
        send_chunk_after(NO_LINE[index], position, bad_seq);
        failures++;
        expect_failed_once(from, bad_seq, $sformatf("opcode %0d in slot %0d, a chunk after it", NO_LINE[index], position));
      end
    end
    if (model.outstanding() != 0) error($sformatf("%0d messages did not reach the transaction layer", model.outstanding()));
    expect_counters(failures, "chunks after headers that open no line");
    $display("bench: %0d flits with a chunk after a header that opens no line, %0d bad verdicts", failures, bad_verdicts);
  endtask

  initial begin
    string test_case;
    watchdog_ns = 100000.0;
    if (!$value$plusargs("case=%s", test_case)) test_case = "headers";
    bring_up();
    partner.request_budget = 0;
    partner.flit_slot_limit = 3;
    tl.latency_min = 10;
    tl.latency_max = 30;
    cycles(50);
    case (test_case)
      "headers": case_headers();
      "chunks": case_chunks();
      default: error({"unknown case ", test_case});
    endcase
    drain("at the end");
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, "tracker count at the end");
    if (bench_errors + model.errors + partner.errors + tl.errors + ahb.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
