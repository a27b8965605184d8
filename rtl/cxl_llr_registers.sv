// We serve one register access each time the request toggle from the AHB side
// changes, then flip the acknowledge toggle to match. Sticky status bits clear
// on a write of 1, and the counters saturate and clear on any write. An event
// in the same cycle as a clear is kept, so none is lost. TX_CADENCE alone is
// reset from hresetn, so that it survives a core reset.

module cxl_llr_registers (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        bridge_core_reset,
  input  logic        cadence_reset,

  // bridge
  input  logic        request_toggle,
  output logic        acknowledge_toggle,
  input  logic [3:0]  access_index,
  input  logic        access_write,
  input  logic [15:0] access_write_data,
  output logic [31:0] access_read_data,

  // configuration
  output logic [15:0] cfg_retry_timeout,
  output logic [3:0]  cfg_retry_limit,
  output logic [5:0]  cfg_eb_threshold,
  output logic        cfg_inject_parity,
  output logic [7:0]  cfg_tx_beats,
  output logic [7:0]  cfg_tx_window,
  input  logic        inject_parity_done,

  // live state
  input  logic        link_run,
  input  logic        discarding,
  input  logic        aligned,
  input  logic [7:0]  tracker_count,
  input  logic [7:0]  rx_expected,
  input  logic [7:0]  tx_next_seq,
  input  logic [7:0]  tx_oldest_seq,

  // events, one cycle each
  input  logic        link_error,
  input  logic        replay_parity_error,
  input  logic        protocol_error,
  input  logic        crc_error,
  input  logic        retry_sent,
  input  logic        replay_started
);

  localparam logic [31:0] BLOCK_ID = 32'h434C_4C52;

  // The elastic buffer's fill count lags the true fill by a few beats, and
  // above 58 a long stall overflows its 64 entries. We apply at most 52 and
  // still read back the value written.
  localparam logic [5:0] EB_THRESHOLD_LIMIT = 6'd52;

  // word index of each register
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_RETRY_TIMEOUT = 4'd3;
  localparam logic [3:0] INDEX_RETRY_LIMIT = 4'd4;
  localparam logic [3:0] INDEX_EB_THRESHOLD = 4'd5;
  localparam logic [3:0] INDEX_TRACKER_COUNT = 4'd6;
  localparam logic [3:0] INDEX_CRC_ERRORS = 4'd7;
  localparam logic [3:0] INDEX_RETRIES_SENT = 4'd8;
  localparam logic [3:0] INDEX_REPLAYS = 4'd9;
  localparam logic [3:0] INDEX_SEQ_STATE = 4'd10;
  localparam logic [3:0] INDEX_TX_CADENCE = 4'd11;

  // handshake
  logic request_synced;
  logic serve;
  logic write_strobe;

  cxl_llr_sync request_sync (
    .clock    (core_clk),
    .reset    (bridge_core_reset),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  assign serve = request_synced != acknowledge_toggle;
  assign write_strobe = serve && access_write;

  always_ff @(posedge core_clk) begin
    if (bridge_core_reset) begin
      acknowledge_toggle <= 1'b0;
    end else begin
      acknowledge_toggle <= request_synced;
    end
  end

  // control and configuration
  logic [5:0] eb_threshold;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cfg_inject_parity <= 1'b0;
      cfg_retry_timeout <= 16'd512;
      cfg_retry_limit <= 4'd4;
      eb_threshold <= 6'd40;
      cfg_eb_threshold <= 6'd40;
    end else begin
      // The report of use wins over a write in the same cycle. The replay
      // buffer rearms only after it has seen the bit low, so a write that won
      // would leave the bit set for good.
      if (inject_parity_done) begin
        cfg_inject_parity <= 1'b0;
      end else if (write_strobe && access_index == INDEX_CONTROL) begin
        cfg_inject_parity <= access_write_data[0];
      end
      if (write_strobe && access_index == INDEX_RETRY_TIMEOUT) begin
        cfg_retry_timeout <= access_write_data[15:0];
      end
      if (write_strobe && access_index == INDEX_RETRY_LIMIT) begin
        cfg_retry_limit <= access_write_data[3:0];
      end
      if (write_strobe && access_index == INDEX_EB_THRESHOLD) begin
        eb_threshold <= access_write_data[5:0];
        cfg_eb_threshold <= access_write_data[5:0] > EB_THRESHOLD_LIMIT ? EB_THRESHOLD_LIMIT : access_write_data[5:0];
      end
    end
  end

  // transmit cadence
  logic cadence_write;
  logic cadence_legal;

  assign cadence_write = write_strobe && access_index == INDEX_TX_CADENCE;
  assign cadence_legal = access_write_data == 16'd0
                      || (access_write_data[7:0] != 8'd0 && access_write_data[7:0] <= access_write_data[15:8]);

  always_ff @(posedge core_clk) begin
    if (cadence_reset) begin
      cfg_tx_beats <= 8'd0;
      cfg_tx_window <= 8'd0;
    end else if (cadence_write && cadence_legal) begin
      cfg_tx_beats <= access_write_data[7:0];
      cfg_tx_window <= access_write_data[15:8];
    end
  end

  // sticky errors
  logic link_error_seen;
  logic parity_error_seen;
  logic protocol_error_seen;
  logic crc_error_seen;
  logic status_write;

  assign status_write = write_strobe && access_index == INDEX_STATUS;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      link_error_seen <= 1'b0;
      parity_error_seen <= 1'b0;
      protocol_error_seen <= 1'b0;
      crc_error_seen <= 1'b0;
    end else begin
      link_error_seen <= link_error || (link_error_seen && !(status_write && access_write_data[8]));
      parity_error_seen <= replay_parity_error || (parity_error_seen && !(status_write && access_write_data[9]));
      protocol_error_seen <= protocol_error || (protocol_error_seen && !(status_write && access_write_data[10]));
      crc_error_seen <= crc_error || (crc_error_seen && !(status_write && access_write_data[11]));
    end
  end

  // event counters
  logic [15:0] crc_errors;
  logic [15:0] retries;
  logic [15:0] replays;

  function automatic logic [15:0] count_event(
    input logic [15:0] count,
    input logic        event_seen,
    input logic        clear
  );
    logic [15:0] base;
    base = clear ? 16'd0 : count;
    if (event_seen && base != 16'hFFFF) begin
      return base + 16'd1;
    end
    return base;
  endfunction

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      crc_errors <= '0;
      retries <= '0;
      replays <= '0;
    end else begin
      crc_errors <= count_event(crc_errors, crc_error, write_strobe && access_index == INDEX_CRC_ERRORS);
      retries <= count_event(retries, retry_sent, write_strobe && access_index == INDEX_RETRIES_SENT);
      replays <= count_event(replays, replay_started, write_strobe && access_index == INDEX_REPLAYS);
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (access_index)
      INDEX_ID: read_value = BLOCK_ID;
      INDEX_CONTROL: read_value = {31'd0, cfg_inject_parity};
      INDEX_STATUS: read_value = {20'd0, crc_error_seen, protocol_error_seen, parity_error_seen, link_error_seen, 5'd0, aligned, discarding, link_run};
      INDEX_RETRY_TIMEOUT: read_value = {16'd0, cfg_retry_timeout};
      INDEX_RETRY_LIMIT: read_value = {28'd0, cfg_retry_limit};
      INDEX_EB_THRESHOLD: read_value = {26'd0, eb_threshold};
      INDEX_TRACKER_COUNT: read_value = {24'd0, tracker_count};
      INDEX_CRC_ERRORS: read_value = {16'd0, crc_errors};
      INDEX_RETRIES_SENT: read_value = {16'd0, retries};
      INDEX_REPLAYS: read_value = {16'd0, replays};
      INDEX_SEQ_STATE: read_value = {8'd0, tx_oldest_seq, tx_next_seq, rx_expected};
      INDEX_TX_CADENCE: read_value = {16'd0, cfg_tx_window, cfg_tx_beats};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (serve && !access_write) begin
      access_read_data <= read_value;
    end
  end

endmodule
