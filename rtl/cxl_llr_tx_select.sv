// Transmit select

module cxl_llr_tx_select
  import cxl_llr_pkg::*;
(
  input  logic                core_clk,
  input  logic                scan_en,
  input  logic                core_reset,

  // packer
  input  logic                pack_valid,
  input  logic [383:0]        pack_slots,
  input  logic [5:0]          pack_formats,
  input  logic [2:0]          pack_slot_parity,
  input  logic                pack_format_parity,
  output logic                pack_take,

  // sequence controller
  input  logic                link_run,
  input  logic                tx_flush,
  input  logic [7:0]          tx_next_seq,
  input  logic                tx_next_seq_parity,
  input  logic                tx_window_full,
  output logic                tx_new_commit,
  input  logic                replay_active,
  input  logic [7:0]          replay_seq,
  output logic                replay_issue,

  // gearbox: one queue place freed
  input  logic                gear_credit,

  // replay buffer, read data one cycle after rb_read
  output logic                rb_write,
  output logic                rb_read,
  output logic [5:0]          rb_entry,
  output logic [MSG_BITS-1:0] rb_write_message,
  output logic [3:0]          rb_write_parity,   // header in [0], slot 1 in [1]
  input  logic [MSG_BITS-1:0] rb_read_message,

  // to the transmit CRC, ack field zero
  output logic                sel_valid,
  output logic [MSG_BITS-1:0] sel_message
);

  // must match the gearbox queue
  localparam int GEAR_PLACES = 2;

  logic flush;

  assign flush = tx_flush || !link_run;

  // gearbox credits
  logic [1:0] credit_count;
  logic       credit_available;
  logic       issue;

  assign credit_available = credit_count != 2'd0 || gear_credit;
  assign issue = replay_issue || tx_new_commit;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      credit_count <= 2'(GEAR_PLACES);
    end else begin
      credit_count <= credit_count + 2'(gear_credit) - 2'(issue);
    end
  end

  // issue
  logic read_pending;

  // A new flit must not follow a replay read directly, because both would
  // reach the CRC register in the same cycle.
  assign replay_issue = !flush && replay_active && credit_available;
  assign tx_new_commit = !flush && !replay_active && !tx_window_full && pack_valid
                         && credit_available && !read_pending;
  assign pack_take = tx_new_commit;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= replay_issue;
    end
  end

  // new flit and its header
  logic [SLOT_BITS-1:0] header;

  always_comb begin
    header = '0;
    header[7:0] = tx_next_seq;
    header[29:24] = pack_formats;
  end

  assign rb_write = tx_new_commit;
  assign rb_read = replay_issue;
  assign rb_entry = replay_issue ? replay_seq[5:0] : tx_next_seq[5:0];
  assign rb_write_message = {pack_slots, header, ID_PROTOCOL};

  // Only new flits are written, so every slot's parity comes from registers.
  // The header holds T and the formats, and nothing else that is not zero.
  assign rb_write_parity = {pack_slot_parity, tx_next_seq_parity ^ pack_format_parity};

  // CRC register
  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      sel_valid <= 1'b0;
    end else begin
      sel_valid <= tx_new_commit || read_pending;
    end
  end

  logic message_clock;

  cxl_llr_clock_gate message_gate (
    .clock       (core_clk),
    .enable      (tx_new_commit || read_pending),
    .scan_en     (scan_en),
    .gated_clock (message_clock)
  );

  always_ff @(posedge message_clock) begin
    sel_message <= read_pending ? rb_read_message : rb_write_message;
  end

endmodule
