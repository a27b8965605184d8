// A mutant or a patched copy of the group against the group of a release, from reset, scan_en low

module mutant_proof
  import cxl_llr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_en,
  input  logic                 core_reset,
  input  logic                 crc_valid,
  input  logic                 crc_good,
  input  logic                 crc_malformed,
  input  logic                 crc_aligned,
  input  logic                 crc_protocol,
  input  logic [7:0]           crc_seq,
  input  logic [7:0]           crc_ack,
  input  logic [1:0]           crc_kind,
  input  logic                 crc_init_flag,
  input  logic                 crc_repeat,
  input  logic                 up_valid,
  input  logic                 up_presented,
  input  logic                 up_refused,
  input  logic                 up_line_error,
  input  logic [15:0]          cfg_retry_timeout,
  input  logic [3:0]           cfg_retry_limit,
  input  logic                 init_flag_sent,
  input  logic [7:0]           init_sent_ack,
  input  logic                 retry_sent,
  input  logic                 verdicts_owed,
  input  logic                 tl_rsp_valid,
  input  logic [BEAT_BITS-1:0] tl_rsp_data,
  input  logic [1:0]           tl_rsp_slot_valid,
  input  logic [1:0]           tl_rsp_slot_kind,
  input  logic [6:0]           tl_rsp_index,
  input  logic                 trk_entry_valid,
  input  logic                 trk_entry_spec,
  input  logic                 trk_entry_cancel,
  input  logic                 trk_entry_stored,
  input  logic [63:0]          trk_record,
  input  logic                 gear_credit,
  input  logic                 cfg_inject_parity
);

  // every output of the group, old copy and new copy
  typedef struct packed {
    logic                verdict_valid;
    logic                verdict_good;
    logic [7:0]          verdict_seq;
    logic                link_run;
    logic                init_enter;
    logic [7:0]          exchange_number;
    logic [7:0]          partner_number;
    logic                init_flag;
    logic [7:0]          rx_expected;
    logic [7:0]          tx_next_seq;
    logic [7:0]          tx_oldest_seq;
    logic                tx_window_full;
    logic                tx_flush;
    logic                retry_pending;
    logic                answer_pending;
    logic                replay_active;
    logic [7:0]          replay_seq;
    logic                discarding;
    logic                link_error;
    logic                crc_error;
    logic                replay_started;
    logic                tl_rsp_ready;
    logic                trk_lookup_valid;
    logic [6:0]          trk_lookup_index;
    logic                trk_free_valid;
    logic [6:0]          trk_free_index;
    logic                protocol_error;
    logic                sel_valid;
    logic [MSG_BITS-1:0] sel_message;
    logic                inject_parity_done;
    logic                replay_parity_error;
  } outputs_t;

  outputs_t release_out;
  outputs_t mutant_out;

`define GROUP_PORTS(out) \
    .core_clk, .scan_en, .core_reset, .crc_valid, .crc_good, .crc_malformed, .crc_aligned, \
    .crc_protocol, .crc_seq, .crc_ack, .crc_kind, .crc_init_flag, .crc_repeat, .up_valid, .up_presented, \
    .up_refused, .up_line_error, .cfg_retry_timeout, .cfg_retry_limit, .init_flag_sent, \
    .init_sent_ack, .retry_sent, .verdicts_owed, .tl_rsp_valid, .tl_rsp_data, .tl_rsp_slot_valid, \
    .tl_rsp_slot_kind, .tl_rsp_index, .trk_entry_valid, .trk_entry_spec, .trk_entry_cancel, \
    .trk_entry_stored, .trk_record, .gear_credit, .cfg_inject_parity, \
    .verdict_valid (out.verdict_valid), .verdict_good (out.verdict_good), \
    .verdict_seq (out.verdict_seq), .link_run (out.link_run), .init_enter (out.init_enter), \
    .exchange_number (out.exchange_number), .partner_number (out.partner_number), \
    .init_flag (out.init_flag), .rx_expected (out.rx_expected), .tx_next_seq (out.tx_next_seq), \
    .tx_oldest_seq (out.tx_oldest_seq), .tx_window_full (out.tx_window_full), \
    .tx_flush (out.tx_flush), .retry_pending (out.retry_pending), \
    .answer_pending (out.answer_pending), .replay_active (out.replay_active), \
    .replay_seq (out.replay_seq), .discarding (out.discarding), .link_error (out.link_error), \
    .crc_error (out.crc_error), .replay_started (out.replay_started), \
    .tl_rsp_ready (out.tl_rsp_ready), .trk_lookup_valid (out.trk_lookup_valid), \
    .trk_lookup_index (out.trk_lookup_index), .trk_free_valid (out.trk_free_valid), \
    .trk_free_index (out.trk_free_index), .protocol_error (out.protocol_error), \
    .sel_valid (out.sel_valid), .sel_message (out.sel_message), \
    .inject_parity_done (out.inject_parity_done), .replay_parity_error (out.replay_parity_error)

  cxl_llr_packer_group_release release_group (`GROUP_PORTS(release_out));
  cxl_llr_packer_group mutant_group (`GROUP_PORTS(mutant_out));

  // The macro pins. Both copies get the same free read data, so the claim
  // holds whatever the RAMs return.
  typedef struct packed {
    logic         enable;
    logic         write;
    logic [5:0]   address;
    logic [532:0] data;
  } pins_t;

  pins_t release_pins;
  pins_t mutant_pins;

  assign release_pins = {release_group.replay_buffer.ram.ram_enable, release_group.replay_buffer.ram.ram_write,
                         release_group.replay_buffer.ram.ram_address, release_group.replay_buffer.ram.ram_write_data};
  assign mutant_pins = {mutant_group.replay_buffer.ram.ram_enable, mutant_group.replay_buffer.ram.ram_write,
                        mutant_group.replay_buffer.ram.ram_address, mutant_group.replay_buffer.ram.ram_write_data};

  // Cycle 0 is a reset cycle. The registers that a reset cycle leaves open
  // start equal at cycle 1, but for those that the mutant changes.
  logic [1:0] cycle = 2'd0;
  logic [1:0] reset_before = 2'b11;

  always_ff @(posedge core_clk) begin
    if (cycle != 2'd2) begin
      cycle <= cycle + 2'd1;
    end
    reset_before <= {reset_before[0], core_reset};
  end

  // a beat taken while tl_link_up is low, for the trace of a refuted proof
  (* keep *) logic taken_outside_run;

  assign taken_outside_run = tl_rsp_valid && release_out.tl_rsp_ready && !release_out.link_run;

  always_comb begin
    assume (!scan_en);
`ifdef RSP_IN_RUN_ONLY
    assume (!tl_rsp_valid || release_out.link_run);
`endif
    if (cycle == 2'd0) begin
      assume (core_reset);
    end else begin
      if (cycle == 2'd1) begin
`include "shared_assumes.svh"
      end

      // the claim: every output, and each macro pin whenever the macro reads it
      assert (release_out == mutant_out);
      assert (release_pins.enable == mutant_pins.enable);
      assert (release_pins.write == mutant_pins.write);
      if (release_pins.enable) begin
        assert (release_pins.address == mutant_pins.address);
      end
      if (release_pins.enable && release_pins.write) begin
        assert (release_pins.data == mutant_pins.data);
      end

      // the registers that the mutant leaves alone, and those that it changes
      // only in the two cycles after a reset cycle
`include "shared_asserts.svh"
    end
  end

endmodule
