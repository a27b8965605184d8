// Transmit launch registers at the pins

module cxl_llr_tx_launch
  import cxl_llr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,

  input  logic                 beat_valid,
  input  logic [BEAT_BITS-1:0] beat_data,

  output logic                 tx_valid,
  output logic [31:0]          tx_lane0,
  output logic [31:0]          tx_lane1,
  output logic [31:0]          tx_lane2,
  output logic [31:0]          tx_lane3,
  output logic [31:0]          tx_lane4,
  output logic [31:0]          tx_lane5,
  output logic [31:0]          tx_lane6,
  output logic [31:0]          tx_lane7
);

  // Lane L carries beat bytes L, L+8, L+16 and L+24. The reset keeps the
  // lanes at zero while the core domain is in reset, as the pins require.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      tx_valid <= 1'b0;
      tx_lane0 <= '0;
      tx_lane1 <= '0;
      tx_lane2 <= '0;
      tx_lane3 <= '0;
      tx_lane4 <= '0;
      tx_lane5 <= '0;
      tx_lane6 <= '0;
      tx_lane7 <= '0;
    end else begin
      tx_valid <= beat_valid;
      tx_lane0 <= {beat_data[199:192], beat_data[135:128], beat_data[71:64], beat_data[7:0]};
      tx_lane1 <= {beat_data[207:200], beat_data[143:136], beat_data[79:72], beat_data[15:8]};
      tx_lane2 <= {beat_data[215:208], beat_data[151:144], beat_data[87:80], beat_data[23:16]};
      tx_lane3 <= {beat_data[223:216], beat_data[159:152], beat_data[95:88], beat_data[31:24]};
      tx_lane4 <= {beat_data[231:224], beat_data[167:160], beat_data[103:96], beat_data[39:32]};
      tx_lane5 <= {beat_data[239:232], beat_data[175:168], beat_data[111:104], beat_data[47:40]};
      tx_lane6 <= {beat_data[247:240], beat_data[183:176], beat_data[119:112], beat_data[55:48]};
      tx_lane7 <= {beat_data[255:248], beat_data[191:184], beat_data[127:120], beat_data[63:56]};
    end
  end

endmodule
