// Transmit CRC: acknowledge fill and CRC-16 in two stages

module cxl_llr_tx_crc
  import cxl_llr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_en,
  input  logic                 core_reset,

  input  logic                 link_run,
  input  logic                 tx_flush,
  input  logic [7:0]           rx_expected,

  // from the transmit select, ack field zero
  input  logic                 sel_valid,
  input  logic [MSG_BITS-1:0]  sel_message,

  // to the gearbox
  output logic                 tx_flit_valid,
  output logic [FLIT_BITS-1:0] tx_flit
);

  localparam int HALF_BITS = MSG_BITS / 2;
  localparam int ACK_LOW = 24;

  logic flush;

  assign flush = tx_flush || !link_run;

  // stage 1: partial sums of both halves
  logic [15:0] low_sum;
  logic [15:0] high_sum;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      low_sum[b] = ^(sel_message[HALF_BITS-1:0] & CRC_ROWS[b][HALF_BITS-1:0]);
      high_sum[b] = ^(sel_message[MSG_BITS-1:HALF_BITS] & CRC_ROWS[b][MSG_BITS-1:HALF_BITS]);
    end
  end

  logic                stage_valid;
  logic [MSG_BITS-1:0] stage_message;
  logic [15:0]         stage_low_sum;
  logic [15:0]         stage_high_sum;

  always_ff @(posedge core_clk) begin
    if (core_reset || flush) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= sel_valid;
    end
  end

  logic stage_clock;

  cxl_llr_clock_gate stage_gate (
    .clock       (core_clk),
    .enable      (sel_valid),
    .scan_en     (scan_en),
    .gated_clock (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_message <= sel_message;
    stage_low_sum <= low_sum;
    stage_high_sum <= high_sum;
  end

  // stage 2: acknowledge and final sum
  logic [15:0]         ack_sum;
  logic [MSG_BITS-1:0] message;

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      ack_sum[b] = ^(rx_expected & CRC_ROWS[b][ACK_LOW +: 8]);
    end
  end

  always_comb begin
    message = stage_message;
    message[ACK_LOW +: 8] = rx_expected;
  end

  // The gearbox queue registers the result.
  assign tx_flit_valid = stage_valid && !flush;
  assign tx_flit = {CRC_OF_ZEROS ^ stage_low_sum ^ stage_high_sum ^ ack_sum, message};

endmodule
