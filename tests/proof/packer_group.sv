// Packer, transmit select, replay buffer and sequence controller as one group

module cxl_llr_packer_group
  import cxl_llr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_en,
  input  logic                 core_reset,

  // receive side of the sequence controller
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
  output logic                 verdict_valid,
  output logic                 verdict_good,
  output logic [7:0]           verdict_seq,
  output logic                 link_run,
  output logic                 init_enter,
  output logic [7:0]           exchange_number,
  output logic [7:0]           partner_number,
  output logic                 init_flag,
  output logic [7:0]           rx_expected,
  output logic [7:0]           tx_next_seq,
  output logic [7:0]           tx_oldest_seq,
  output logic                 tx_window_full,
  output logic                 tx_flush,
  output logic                 retry_pending,
  output logic                 answer_pending,
  output logic                 replay_active,
  output logic [7:0]           replay_seq,
  output logic                 discarding,
  output logic                 link_error,
  output logic                 crc_error,
  output logic                 replay_started,

  // response port and tracker
  input  logic                 tl_rsp_valid,
  output logic                 tl_rsp_ready,
  input  logic [BEAT_BITS-1:0] tl_rsp_data,
  input  logic [1:0]           tl_rsp_slot_valid,
  input  logic [1:0]           tl_rsp_slot_kind,
  input  logic [6:0]           tl_rsp_index,
  output logic                 trk_lookup_valid,
  output logic [6:0]           trk_lookup_index,
  input  logic                 trk_entry_valid,
  input  logic                 trk_entry_spec,
  input  logic                 trk_entry_cancel,
  input  logic                 trk_entry_stored,
  input  logic [63:0]          trk_record,
  output logic                 trk_free_valid,
  output logic [6:0]           trk_free_index,
  output logic                 protocol_error,

  // gearbox, CRC and registers
  input  logic                 gear_credit,
  output logic                 sel_valid,
  output logic [MSG_BITS-1:0]  sel_message,
  input  logic                 cfg_inject_parity,
  output logic                 inject_parity_done,
  output logic                 replay_parity_error
);

  logic                link_run_next;
  logic                tx_next_seq_parity;
  logic                tx_new_commit;
  logic                replay_issue;
  logic                pack_valid;
  logic [383:0]        pack_slots;
  logic [5:0]          pack_formats;
  logic [2:0]          pack_slot_parity;
  logic                pack_format_parity;
  logic                pack_take;
  logic                rb_write;
  logic                rb_read;
  logic [5:0]          rb_entry;
  logic [MSG_BITS-1:0] rb_write_message;
  logic [3:0]          rb_write_parity;
  logic [MSG_BITS-1:0] rb_read_message;

  cxl_llr_seq_controller seq_controller (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .crc_valid          (crc_valid),
    .crc_good           (crc_good),
    .crc_malformed      (crc_malformed),
    .crc_aligned        (crc_aligned),
    .crc_protocol       (crc_protocol),
    .crc_seq            (crc_seq),
    .crc_ack            (crc_ack),
    .crc_kind           (crc_kind),
    .crc_init_flag      (crc_init_flag),
    .crc_repeat         (crc_repeat),
    .up_valid           (up_valid),
    .up_presented       (up_presented),
    .up_refused         (up_refused),
    .up_line_error      (up_line_error),
    .cfg_retry_timeout  (cfg_retry_timeout),
    .cfg_retry_limit    (cfg_retry_limit),
    .verdict_valid      (verdict_valid),
    .verdict_good       (verdict_good),
    .verdict_seq        (verdict_seq),
    .link_run           (link_run),
    .link_run_next      (link_run_next),
    .init_enter         (init_enter),
    .exchange_number    (exchange_number),
    .partner_number     (partner_number),
    .init_flag          (init_flag),
    .init_flag_sent     (init_flag_sent),
    .init_sent_ack      (init_sent_ack),
    .verdicts_owed      (verdicts_owed),
    .rx_expected        (rx_expected),
    .tx_next_seq        (tx_next_seq),
    .tx_next_seq_parity (tx_next_seq_parity),
    .tx_oldest_seq      (tx_oldest_seq),
    .tx_new_commit      (tx_new_commit),
    .tx_window_full     (tx_window_full),
    .tx_flush           (tx_flush),
    .retry_pending      (retry_pending),
    .retry_sent         (retry_sent),
    .answer_pending     (answer_pending),
    .replay_active      (replay_active),
    .replay_seq         (replay_seq),
    .replay_issue       (replay_issue),
    .discarding         (discarding),
    .link_error         (link_error),
    .crc_error          (crc_error),
    .replay_started     (replay_started)
  );

  cxl_llr_packer packer (
    .core_clk           (core_clk),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .tl_rsp_valid       (tl_rsp_valid),
    .tl_rsp_ready       (tl_rsp_ready),
    .tl_rsp_data        (tl_rsp_data),
    .tl_rsp_slot_valid  (tl_rsp_slot_valid),
    .tl_rsp_slot_kind   (tl_rsp_slot_kind),
    .tl_rsp_index       (tl_rsp_index),
    .trk_lookup_valid   (trk_lookup_valid),
    .trk_lookup_index   (trk_lookup_index),
    .trk_entry_valid    (trk_entry_valid),
    .trk_entry_spec     (trk_entry_spec),
    .trk_entry_cancel   (trk_entry_cancel),
    .trk_entry_stored   (trk_entry_stored),
    .trk_record         (trk_record),
    .trk_free_valid     (trk_free_valid),
    .trk_free_index     (trk_free_index),
    .link_run_next      (link_run_next),
    .replay_active      (replay_active),
    .tx_window_full     (tx_window_full),
    .tx_flush           (tx_flush),
    .pack_valid         (pack_valid),
    .pack_slots         (pack_slots),
    .pack_formats       (pack_formats),
    .pack_slot_parity   (pack_slot_parity),
    .pack_format_parity (pack_format_parity),
    .pack_take          (pack_take),
    .protocol_error     (protocol_error)
  );

  cxl_llr_tx_select tx_select (
    .core_clk           (core_clk),
    .scan_en            (scan_en),
    .core_reset         (core_reset),
    .pack_valid         (pack_valid),
    .pack_slots         (pack_slots),
    .pack_formats       (pack_formats),
    .pack_slot_parity   (pack_slot_parity),
    .pack_format_parity (pack_format_parity),
    .pack_take          (pack_take),
    .link_run           (link_run),
    .tx_flush           (tx_flush),
    .tx_next_seq        (tx_next_seq),
    .tx_next_seq_parity (tx_next_seq_parity),
    .tx_window_full     (tx_window_full),
    .tx_new_commit      (tx_new_commit),
    .replay_active      (replay_active),
    .replay_seq         (replay_seq),
    .replay_issue       (replay_issue),
    .gear_credit        (gear_credit),
    .rb_write           (rb_write),
    .rb_read            (rb_read),
    .rb_entry           (rb_entry),
    .rb_write_message   (rb_write_message),
    .rb_write_parity    (rb_write_parity),
    .rb_read_message    (rb_read_message),
    .sel_valid          (sel_valid),
    .sel_message        (sel_message)
  );

  cxl_llr_replay_buffer replay_buffer (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .rb_write            (rb_write),
    .rb_read             (rb_read),
    .rb_entry            (rb_entry),
    .rb_write_message    (rb_write_message),
    .rb_write_parity     (rb_write_parity),
    .rb_read_message     (rb_read_message),
    .cfg_inject_parity   (cfg_inject_parity),
    .inject_parity_done  (inject_parity_done),
    .replay_parity_error (replay_parity_error)
  );

endmodule
