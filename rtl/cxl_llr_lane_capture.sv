// Receive lane registers and beat forming

module cxl_llr_lane_capture (
  input  logic              rx_clock,
  input  logic              rx_reset,
  input  logic              rx_valid,
  input  logic [7:0][31:0]  rx_lanes,
  output logic              beat_valid,
  output logic [255:0]      beat_data
);

  logic [7:0][31:0] lanes;

  always_ff @(posedge rx_clock) begin
    if (rx_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rx_valid;
    end
  end

  always_ff @(posedge rx_clock) begin
    lanes <= rx_lanes;
  end

  // byte j from lane j mod 8, position j div 8
  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : unstripe
    assign beat_data[8 * byte_index +: 8] = lanes[byte_index % 8][8 * (byte_index / 8) +: 8];
  end

endmodule
