// Receive CRC and format checks

module cxl_llr_rx_crc
  import cxl_llr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,

  // flit from the assembler (cycle 2)
  input  logic                 flit_valid,
  input  logic [FLIT_BITS-1:0] flit_data,
  input  logic                 flit_aligned,

  // link state, for the repeat check
  input  logic [7:0]           exchange_number,
  input  logic [7:0]           partner_number,

  // result (cycle 4)
  output logic                 crc_valid,
  output logic                 crc_good,
  output logic                 crc_malformed,
  output logic                 crc_aligned,
  output logic                 crc_protocol,
  output logic [7:0]           crc_seq,
  output logic [7:0]           crc_ack,
  output logic [1:0]           crc_kind,
  output logic                 crc_init_flag,
  output logic                 crc_repeat
);

  localparam int HALF_BITS = MSG_BITS / 2;

  // stage 1 partial sums
  logic [15:0] low_sum;
  logic [15:0] high_sum;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      low_sum[b] = ^(flit_data[HALF_BITS-1:0] & CRC_ROWS[b][HALF_BITS-1:0]);
      high_sum[b] = ^(flit_data[MSG_BITS-1:HALF_BITS] & CRC_ROWS[b][MSG_BITS-1:HALF_BITS]);
    end
  end

  // format checks
  logic [15:0] id;
  logic [1:0]  kind;
  logic [1:0]  format_1;
  logic [1:0]  format_2;
  logic [1:0]  format_3;
  logic        is_protocol;
  logic        is_control;
  logic        control_bad;
  logic        protocol_bad;
  logic        malformed;

  assign id = flit_data[15:0];
  assign kind = header_kind(flit_data);
  assign format_1 = header_format(flit_data, 1);
  assign format_2 = header_format(flit_data, 2);
  assign format_3 = header_format(flit_data, 3);
  assign is_protocol = id == ID_PROTOCOL;
  assign is_control = id == ID_CONTROL;
  assign control_bad = kind == 2'd3
                       || format_1 != FORMAT_EMPTY
                       || format_2 != FORMAT_EMPTY
                       || format_3 != FORMAT_EMPTY;
  assign protocol_bad = kind != 2'd0
                        || format_1 == 2'd3
                        || format_2 == 2'd3
                        || format_3 == 2'd3;
  assign malformed = !(is_protocol || is_control)
                     || (is_control && control_bad)
                     || (is_protocol && protocol_bad);

  logic        stage_valid;
  logic [15:0] stage_low_sum;
  logic [15:0] stage_high_sum;
  logic [15:0] stage_received;
  logic        stage_malformed;
  logic        stage_aligned;
  logic        stage_protocol;
  logic [7:0]  stage_seq;
  logic [7:0]  stage_ack;
  logic [1:0]  stage_kind;
  logic        stage_init_flag;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= flit_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    stage_low_sum <= low_sum;
    stage_high_sum <= high_sum;
    stage_received <= flit_data[FLIT_BITS-1:MSG_BITS];
    stage_malformed <= malformed;
    stage_aligned <= flit_aligned;
    stage_protocol <= is_protocol;
    stage_seq <= header_seq(flit_data);
    stage_ack <= header_ack(flit_data);
    stage_kind <= kind;
    stage_init_flag <= header_init_flag(flit_data);
  end

  // stage 2 sum and compare
  logic [15:0] crc;

  assign crc = CRC_OF_ZEROS ^ stage_low_sum ^ stage_high_sum;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      crc_valid <= 1'b0;
    end else begin
      crc_valid <= stage_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    crc_good <= crc == stage_received;
    crc_malformed <= stage_malformed;
    crc_aligned <= stage_aligned;
    crc_protocol <= stage_protocol;
    crc_seq <= stage_seq;
    crc_ack <= stage_ack;
    crc_kind <= stage_kind;
    crc_init_flag <= stage_init_flag;
  end

  // init flit of the finished exchange
  // We compare with X and Y a cycle early, to keep the compare off the
  // controller's loop. Flits are at least two cycles apart, so the flit judged
  // before this one has already updated X and Y.
  always_ff @(posedge core_clk) begin
    crc_repeat <= stage_seq == partner_number && stage_init_flag && stage_ack == exchange_number;
  end

endmodule
