// We take 68-byte flits off an x8 PHY, check their CRC and hand their requests
// to the transaction layer before the check has finished, cancelling them if
// the flit fails. Responses are packed into flits, kept in the replay buffer
// until the host acknowledges them, and replayed on a retry request.

module cxl_llr
  import cxl_llr_pkg::*;
#(
  parameter int TRACKER_DEPTH = 80
) (
  // PHY receive
  input  logic         rx_clk,
  input  logic         rx_valid,
  input  logic [31:0]  rx_lane0,
  input  logic [31:0]  rx_lane1,
  input  logic [31:0]  rx_lane2,
  input  logic [31:0]  rx_lane3,
  input  logic [31:0]  rx_lane4,
  input  logic [31:0]  rx_lane5,
  input  logic [31:0]  rx_lane6,
  input  logic [31:0]  rx_lane7,

  // PHY transmit
  output logic         tx_clk,
  output logic         tx_valid,
  output logic [31:0]  tx_lane0,
  output logic [31:0]  tx_lane1,
  output logic [31:0]  tx_lane2,
  output logic [31:0]  tx_lane3,
  output logic [31:0]  tx_lane4,
  output logic [31:0]  tx_lane5,
  output logic [31:0]  tx_lane6,
  output logic [31:0]  tx_lane7,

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
  output logic [7:0]   tl_verdict_seq,
  input  logic         tl_rsp_valid,
  output logic         tl_rsp_ready,
  input  logic [255:0] tl_rsp_data,
  input  logic [1:0]   tl_rsp_slot_valid,
  input  logic [1:0]   tl_rsp_slot_kind,
  input  logic [6:0]   tl_rsp_index,
  output logic         tl_link_up,

  // registers
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // clocks, resets and test
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  // The chains and their enable are stitched in the layout, so scan_en and
  // scan_in have no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = '0;

  // clock roots
  logic core_root_clock;
  logic rx_root_clock;
  logic ahb_root_clock;

  cxl_llr_clock_mux core_clock_mux (
    .functional_clock (core_clk),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock_out        (core_root_clock)
  );

  cxl_llr_clock_mux rx_clock_mux (
    .functional_clock (rx_clk),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock_out        (rx_root_clock)
  );

  cxl_llr_clock_mux ahb_clock_mux (
    .functional_clock (hclk),
    .scan_clock       (scan_clk),
    .scan_mode        (scan_mode),
    .clock_out        (ahb_root_clock)
  );

  cxl_llr_tx_clock tx_clock_driver (
    .core_clock (core_root_clock),
    .tx_clock   (tx_clk)
  );

  // reset synchronizers
  logic core_reset;
  logic rx_reset;
  logic rx_path_reset;
  logic ahb_reset;
  logic bridge_hclk_reset;
  logic bridge_core_reset;
  logic cadence_reset;

  cxl_llr_reset_sync core_reset_sync (
    .clock      (core_root_clock),
    .reset_in_n (core_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  cxl_llr_reset_sync #(.INPUTS(2)) rx_reset_sync (
    .clock      (rx_root_clock),
    .reset_in_n ({rx_rst_n, core_rst_n}),
    .scan_mode  (scan_mode),
    .reset_out  (rx_reset)
  );

  cxl_llr_reset_sync #(.INPUTS(2)) rx_path_reset_sync (
    .clock      (core_root_clock),
    .reset_in_n ({rx_rst_n, core_rst_n}),
    .scan_mode  (scan_mode),
    .reset_out  (rx_path_reset)
  );

  cxl_llr_reset_sync ahb_reset_sync (
    .clock      (ahb_root_clock),
    .reset_in_n (hresetn),
    .scan_mode  (scan_mode),
    .reset_out  (ahb_reset)
  );

  cxl_llr_reset_sync #(.INPUTS(2)) bridge_hclk_reset_sync (
    .clock      (ahb_root_clock),
    .reset_in_n ({hresetn, core_rst_n}),
    .scan_mode  (scan_mode),
    .reset_out  (bridge_hclk_reset)
  );

  cxl_llr_reset_sync #(.INPUTS(2)) bridge_core_reset_sync (
    .clock      (core_root_clock),
    .reset_in_n ({hresetn, core_rst_n}),
    .scan_mode  (scan_mode),
    .reset_out  (bridge_core_reset)
  );

  // TX_CADENCE lives in the core domain but follows hresetn alone
  cxl_llr_reset_sync cadence_reset_sync (
    .clock      (core_root_clock),
    .reset_in_n (hresetn),
    .scan_mode  (scan_mode),
    .reset_out  (cadence_reset)
  );

  // receive lanes and elastic buffer
  logic                 capture_valid;
  logic [BEAT_BITS-1:0] capture_data;
  logic                 eb_rd_en;
  logic [BEAT_BITS-1:0] eb_rd_data;
  logic                 eb_not_empty;
  logic [6:0]           eb_fill;

  cxl_llr_lane_capture lane_capture (
    .rx_clock   (rx_root_clock),
    .rx_reset   (rx_reset),
    .rx_valid   (rx_valid),
    .rx_lanes   ({rx_lane7, rx_lane6, rx_lane5, rx_lane4, rx_lane3, rx_lane2, rx_lane1, rx_lane0}),
    .beat_valid (capture_valid),
    .beat_data  (capture_data)
  );

  cxl_llr_elastic_buffer elastic_buffer (
    .rx_clock      (rx_root_clock),
    .rx_reset      (rx_reset),
    .beat_valid    (capture_valid),
    .beat_data     (capture_data),
    .core_clock    (core_root_clock),
    .rx_path_reset (rx_path_reset),
    .eb_rd_en      (eb_rd_en),
    .eb_rd_data    (eb_rd_data),
    .eb_not_empty  (eb_not_empty),
    .eb_fill       (eb_fill)
  );

  // receive front
  logic                 rx_room;
  logic [5:0]           cfg_eb_threshold;
  logic                 flit_valid;
  logic [FLIT_BITS-1:0] flit_data;
  logic                 flit_aligned;
  logic                 aligned;
  logic                 crc_valid;
  logic                 crc_good;
  logic                 crc_malformed;
  logic                 crc_aligned;
  logic                 crc_protocol;
  logic [7:0]           crc_seq;
  logic [7:0]           crc_ack;
  logic [1:0]           crc_kind;
  logic                 crc_init_flag;
  logic                 crc_repeat;
  logic                 line_error;
  logic [7:0]           exchange_number;
  logic [7:0]           partner_number;

  cxl_llr_flit_assembler flit_assembler (
    .core_clk         (core_root_clock),
    .scan_en          (scan_en),
    .rx_path_reset    (rx_path_reset),
    .eb_rd_en         (eb_rd_en),
    .eb_rd_data       (eb_rd_data),
    .eb_not_empty     (eb_not_empty),
    .eb_fill          (eb_fill),
    .rx_room          (rx_room),
    .cfg_eb_threshold (cfg_eb_threshold),
    .flit_valid       (flit_valid),
    .flit_data        (flit_data),
    .flit_aligned     (flit_aligned),
    .crc_valid        (crc_valid),
    .crc_good         (crc_good),
    .crc_malformed    (crc_malformed),
    .line_error       (line_error),
    .aligned          (aligned)
  );

  cxl_llr_rx_crc rx_crc (
    .core_clk        (core_root_clock),
    .core_reset      (core_reset),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_aligned    (flit_aligned),
    .exchange_number (exchange_number),
    .partner_number  (partner_number),
    .crc_valid       (crc_valid),
    .crc_good        (crc_good),
    .crc_malformed   (crc_malformed),
    .crc_aligned     (crc_aligned),
    .crc_protocol    (crc_protocol),
    .crc_seq         (crc_seq),
    .crc_ack         (crc_ack),
    .crc_kind        (crc_kind),
    .crc_init_flag   (crc_init_flag),
    .crc_repeat      (crc_repeat)
  );

  // sequence controller
  logic        up_valid;
  logic        up_presented;
  logic        up_refused;
  logic        up_line_error;
  logic [15:0] cfg_retry_timeout;
  logic [3:0]  cfg_retry_limit;
  logic        verdict_valid;
  logic        verdict_good;
  logic [7:0]  verdict_seq;
  logic        link_run;
  logic        link_run_next;
  logic        init_enter;
  logic        verdicts_owed;
  logic        init_flag;
  logic        init_flag_sent;
  logic [7:0]  init_sent_ack;
  logic [7:0]  rx_expected;
  logic [7:0]  tx_next_seq;
  logic        tx_next_seq_parity;
  logic [7:0]  tx_oldest_seq;
  logic        tx_new_commit;
  logic        tx_window_full;
  logic        tx_flush;
  logic        retry_pending;
  logic        retry_sent;
  logic        answer_pending;
  logic        replay_active;
  logic [7:0]  replay_seq;
  logic        replay_issue;
  logic        discarding;
  logic        link_error;
  logic        crc_error;
  logic        replay_started;

  assign line_error = up_valid && up_line_error;

  cxl_llr_seq_controller seq_controller (
    .core_clk          (core_root_clock),
    .core_reset        (core_reset),
    .crc_valid         (crc_valid),
    .crc_good          (crc_good),
    .crc_malformed     (crc_malformed),
    .crc_aligned       (crc_aligned),
    .crc_protocol      (crc_protocol),
    .crc_seq           (crc_seq),
    .crc_ack           (crc_ack),
    .crc_kind          (crc_kind),
    .crc_init_flag     (crc_init_flag),
    .crc_repeat        (crc_repeat),
    .up_valid          (up_valid),
    .up_presented      (up_presented),
    .up_refused        (up_refused),
    .up_line_error     (up_line_error),
    .cfg_retry_timeout (cfg_retry_timeout),
    .cfg_retry_limit   (cfg_retry_limit),
    .verdict_valid     (verdict_valid),
    .verdict_good      (verdict_good),
    .verdict_seq       (verdict_seq),
    .link_run          (link_run),
    .link_run_next     (link_run_next),
    .init_enter        (init_enter),
    .exchange_number   (exchange_number),
    .partner_number    (partner_number),
    .init_flag         (init_flag),
    .init_flag_sent    (init_flag_sent),
    .init_sent_ack     (init_sent_ack),
    .verdicts_owed     (verdicts_owed),
    .rx_expected       (rx_expected),
    .tx_next_seq       (tx_next_seq),
    .tx_next_seq_parity (tx_next_seq_parity),
    .tx_oldest_seq     (tx_oldest_seq),
    .tx_new_commit     (tx_new_commit),
    .tx_window_full    (tx_window_full),
    .tx_flush          (tx_flush),
    .retry_pending     (retry_pending),
    .retry_sent        (retry_sent),
    .answer_pending    (answer_pending),
    .replay_active     (replay_active),
    .replay_seq        (replay_seq),
    .replay_issue      (replay_issue),
    .discarding        (discarding),
    .link_error        (link_error),
    .crc_error         (crc_error),
    .replay_started    (replay_started)
  );

  assign tl_link_up = link_run;

  // SPECULATION_CORE

  // speculation core
  logic [20:0]  alloc_index;
  logic [2:0]   alloc_ready;
  logic [3:0]   record_space;
  logic [2:0]   alloc_take;
  logic [7:0]   alloc_seq;
  logic [191:0] alloc_record;
  logic [3:0]   beat_space;
  logic [3:0]   flit_space;
  logic         push_flit;
  logic [7:0]   push_seq;
  logic [383:0] push_slot_data;
  logic [2:0]   push_slot_valid;
  logic [2:0]   push_slot_kind;
  logic [2:0]   push_slot_read;
  logic [20:0]  push_slot_index;
  logic [1:0]   deliver_valid;
  logic [13:0]  deliver_index;
  logic         trk_lookup_valid;
  logic [6:0]   trk_lookup_index;
  logic         trk_entry_valid;
  logic         trk_entry_spec;
  logic         trk_entry_cancel;
  logic         trk_entry_stored;
  logic [63:0]  trk_record;
  logic         trk_free_valid;
  logic [6:0]   trk_free_index;
  logic [7:0]   tracker_count;

  cxl_llr_slot_unpacker slot_unpacker (
    .core_clk        (core_root_clock),
    .core_reset      (core_reset),
    .flit_valid      (flit_valid),
    .flit_data       (flit_data),
    .flit_aligned    (flit_aligned),
    .rx_room         (rx_room),
    .up_valid        (up_valid),
    .up_presented    (up_presented),
    .up_refused      (up_refused),
    .up_line_error   (up_line_error),
    .link_run        (link_run),
    .rx_expected     (rx_expected),
    .init_enter      (init_enter),
    .verdict_valid   (verdict_valid),
    .verdict_good    (verdict_good),
    .alloc_index     (alloc_index),
    .alloc_ready     (alloc_ready),
    .record_space    (record_space),
    .alloc_take      (alloc_take),
    .alloc_seq       (alloc_seq),
    .alloc_record    (alloc_record),
    .beat_space      (beat_space),
    .flit_space      (flit_space),
    .push_flit       (push_flit),
    .push_seq        (push_seq),
    .push_slot_data  (push_slot_data),
    .push_slot_valid (push_slot_valid),
    .push_slot_kind  (push_slot_kind),
    .push_slot_read  (push_slot_read),
    .push_slot_index (push_slot_index)
  );

  cxl_llr_request_port request_port (
    .core_clk          (core_root_clock),
    .scan_en           (scan_en),
    .core_reset        (core_reset),
    .push_flit         (push_flit),
    .push_seq          (push_seq),
    .push_slot_data    (push_slot_data),
    .push_slot_valid   (push_slot_valid),
    .push_slot_kind    (push_slot_kind),
    .push_slot_read    (push_slot_read),
    .push_slot_index   (push_slot_index),
    .beat_space        (beat_space),
    .flit_space        (flit_space),
    .verdict_valid     (verdict_valid),
    .verdict_good      (verdict_good),
    .verdict_seq       (verdict_seq),
    .init_enter        (init_enter),
    .verdicts_owed     (verdicts_owed),
    .deliver_valid     (deliver_valid),
    .deliver_index     (deliver_index),
    .tl_req_valid      (tl_req_valid),
    .tl_req_ready      (tl_req_ready),
    .tl_req_data       (tl_req_data),
    .tl_req_slot_valid (tl_req_slot_valid),
    .tl_req_slot_kind  (tl_req_slot_kind),
    .tl_req_slot_index (tl_req_slot_index),
    .tl_req_seq        (tl_req_seq),
    .tl_req_last       (tl_req_last),
    .tl_verdict_valid  (tl_verdict_valid),
    .tl_verdict_good   (tl_verdict_good),
    .tl_verdict_seq    (tl_verdict_seq)
  );

  cxl_llr_tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH)
  ) tracker (
    .core_clk         (core_root_clock),
    .core_reset       (core_reset),
    .scan_en          (scan_en),
    .alloc_index      (alloc_index),
    .alloc_ready      (alloc_ready),
    .record_space     (record_space),
    .alloc_take       (alloc_take),
    .alloc_seq        (alloc_seq),
    .alloc_record     (alloc_record),
    .deliver_valid    (deliver_valid),
    .deliver_index    (deliver_index),
    .verdict_valid    (verdict_valid),
    .verdict_good     (verdict_good),
    .verdict_seq      (verdict_seq),
    .init_enter       (init_enter),
    .trk_lookup_valid (trk_lookup_valid),
    .trk_lookup_index (trk_lookup_index),
    .trk_entry_valid  (trk_entry_valid),
    .trk_entry_spec   (trk_entry_spec),
    .trk_entry_cancel (trk_entry_cancel),
    .trk_entry_stored (trk_entry_stored),
    .trk_record       (trk_record),
    .trk_free_valid   (trk_free_valid),
    .trk_free_index   (trk_free_index),
    .tracker_count    (tracker_count)
  );

  // transmit
  logic                 protocol_error;
  logic                 pack_valid;
  logic [383:0]         pack_slots;
  logic [5:0]           pack_formats;
  logic [2:0]           pack_slot_parity;
  logic                 pack_format_parity;
  logic                 pack_take;
  logic                 gear_credit;
  logic                 rb_write;
  logic                 rb_read;
  logic [5:0]           rb_entry;
  logic [MSG_BITS-1:0]  rb_write_message;
  logic [3:0]           rb_write_parity;
  logic [MSG_BITS-1:0]  rb_read_message;
  logic                 cfg_inject_parity;
  logic                 inject_parity_done;
  logic                 replay_parity_error;
  logic                 sel_valid;
  logic [MSG_BITS-1:0]  sel_message;
  logic                 tx_flit_valid;
  logic [FLIT_BITS-1:0] tx_flit;
  logic                 gear_beat_valid;
  logic [BEAT_BITS-1:0] gear_beat_data;

  cxl_llr_packer packer (
    .core_clk          (core_root_clock),
    .scan_en           (scan_en),
    .core_reset        (core_reset),
    .tl_rsp_valid      (tl_rsp_valid),
    .tl_rsp_ready      (tl_rsp_ready),
    .tl_rsp_data       (tl_rsp_data),
    .tl_rsp_slot_valid (tl_rsp_slot_valid),
    .tl_rsp_slot_kind  (tl_rsp_slot_kind),
    .tl_rsp_index      (tl_rsp_index),
    .trk_lookup_valid  (trk_lookup_valid),
    .trk_lookup_index  (trk_lookup_index),
    .trk_entry_valid   (trk_entry_valid),
    .trk_entry_spec    (trk_entry_spec),
    .trk_entry_cancel  (trk_entry_cancel),
    .trk_entry_stored  (trk_entry_stored),
    .trk_record        (trk_record),
    .trk_free_valid    (trk_free_valid),
    .trk_free_index    (trk_free_index),
    .link_run_next     (link_run_next),
    .replay_active     (replay_active),
    .tx_window_full    (tx_window_full),
    .tx_flush          (tx_flush),
    .pack_valid        (pack_valid),
    .pack_slots        (pack_slots),
    .pack_formats      (pack_formats),
    .pack_slot_parity  (pack_slot_parity),
    .pack_format_parity (pack_format_parity),
    .pack_take         (pack_take),
    .protocol_error    (protocol_error)
  );

  cxl_llr_tx_select tx_select (
    .core_clk         (core_root_clock),
    .scan_en          (scan_en),
    .core_reset       (core_reset),
    .pack_valid       (pack_valid),
    .pack_slots       (pack_slots),
    .pack_formats     (pack_formats),
    .pack_slot_parity (pack_slot_parity),
    .pack_format_parity (pack_format_parity),
    .pack_take        (pack_take),
    .link_run         (link_run),
    .tx_flush         (tx_flush),
    .tx_next_seq      (tx_next_seq),
    .tx_next_seq_parity (tx_next_seq_parity),
    .tx_window_full   (tx_window_full),
    .tx_new_commit    (tx_new_commit),
    .replay_active    (replay_active),
    .replay_seq       (replay_seq),
    .replay_issue     (replay_issue),
    .gear_credit      (gear_credit),
    .rb_write         (rb_write),
    .rb_read          (rb_read),
    .rb_entry         (rb_entry),
    .rb_write_message (rb_write_message),
    .rb_write_parity  (rb_write_parity),
    .rb_read_message  (rb_read_message),
    .sel_valid        (sel_valid),
    .sel_message      (sel_message)
  );

  cxl_llr_replay_buffer replay_buffer (
    .core_clk            (core_root_clock),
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

  cxl_llr_tx_crc tx_crc (
    .core_clk      (core_root_clock),
    .scan_en       (scan_en),
    .core_reset    (core_reset),
    .link_run      (link_run),
    .tx_flush      (tx_flush),
    .rx_expected   (rx_expected),
    .sel_valid     (sel_valid),
    .sel_message   (sel_message),
    .tx_flit_valid (tx_flit_valid),
    .tx_flit       (tx_flit)
  );

  logic [7:0] cfg_tx_beats;
  logic [7:0] cfg_tx_window;

  cxl_llr_tx_gearbox tx_gearbox (
    .core_clk        (core_root_clock),
    .scan_en         (scan_en),
    .core_reset      (core_reset),
    .cfg_tx_beats    (cfg_tx_beats),
    .cfg_tx_window   (cfg_tx_window),
    .link_run        (link_run),
    .tx_flush        (tx_flush),
    .exchange_number (exchange_number),
    .partner_number  (partner_number),
    .init_flag       (init_flag),
    .init_flag_sent  (init_flag_sent),
    .init_sent_ack   (init_sent_ack),
    .rx_expected     (rx_expected),
    .retry_pending   (retry_pending),
    .retry_sent      (retry_sent),
    .answer_pending  (answer_pending),
    .tx_flit_valid   (tx_flit_valid),
    .tx_flit         (tx_flit),
    .gear_credit     (gear_credit),
    .beat_valid      (gear_beat_valid),
    .beat_data       (gear_beat_data)
  );

  cxl_llr_tx_launch tx_launch (
    .core_clk   (core_root_clock),
    .core_reset (core_reset),
    .beat_valid (gear_beat_valid),
    .beat_data  (gear_beat_data),
    .tx_valid   (tx_valid),
    .tx_lane0   (tx_lane0),
    .tx_lane1   (tx_lane1),
    .tx_lane2   (tx_lane2),
    .tx_lane3   (tx_lane3),
    .tx_lane4   (tx_lane4),
    .tx_lane5   (tx_lane5),
    .tx_lane6   (tx_lane6),
    .tx_lane7   (tx_lane7)
  );

  // register bridge
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic [3:0]  access_index;
  logic        access_write;
  logic [15:0] access_write_data;
  logic [31:0] access_read_data;

  cxl_llr_ahb_slave ahb_slave (
    .hclk               (ahb_root_clock),
    .ahb_reset          (ahb_reset),
    .bridge_hclk_reset  (bridge_hclk_reset),
    .ahb_hsel           (ahb_hsel),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hready         (ahb_hready),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .request_toggle     (request_toggle),
    .acknowledge_toggle (acknowledge_toggle),
    .access_index       (access_index),
    .access_write       (access_write),
    .access_write_data  (access_write_data),
    .access_read_data   (access_read_data)
  );

  cxl_llr_registers registers (
    .core_clk            (core_root_clock),
    .core_reset          (core_reset),
    .bridge_core_reset   (bridge_core_reset),
    .cadence_reset       (cadence_reset),
    .request_toggle      (request_toggle),
    .acknowledge_toggle  (acknowledge_toggle),
    .access_index        (access_index),
    .access_write        (access_write),
    .access_write_data   (access_write_data),
    .access_read_data    (access_read_data),
    .cfg_retry_timeout   (cfg_retry_timeout),
    .cfg_retry_limit     (cfg_retry_limit),
    .cfg_eb_threshold    (cfg_eb_threshold),
    .cfg_inject_parity   (cfg_inject_parity),
    .cfg_tx_beats        (cfg_tx_beats),
    .cfg_tx_window       (cfg_tx_window),
    .inject_parity_done  (inject_parity_done),
    .link_run            (link_run),
    .discarding          (discarding),
    .aligned             (aligned),
    .tracker_count       (tracker_count),
    .rx_expected         (rx_expected),
    .tx_next_seq         (tx_next_seq),
    .tx_oldest_seq       (tx_oldest_seq),
    .link_error          (link_error),
    .replay_parity_error (replay_parity_error),
    .protocol_error      (protocol_error),
    .crc_error           (crc_error),
    .retry_sent          (retry_sent),
    .replay_started      (replay_started)
  );

endmodule
