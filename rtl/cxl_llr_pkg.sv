// Flit fields, message codes and the flit CRC
package cxl_llr_pkg;

  // flit layout
  localparam int FLIT_BITS = 544;
  localparam int MSG_BITS = 528;
  localparam int SLOT_BITS = 128;
  localparam int BEAT_BITS = 256;

  localparam logic [15:0] ID_PROTOCOL = 16'hA5C3;
  localparam logic [15:0] ID_CONTROL = 16'h5A3C;

  // link-control kinds
  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;

  // slot formats
  localparam logic [1:0] FORMAT_EMPTY = 2'd0;
  localparam logic [1:0] FORMAT_HEADER = 2'd1;
  localparam logic [1:0] FORMAT_DATA = 2'd2;

  // message opcodes
  localparam logic [3:0] OPCODE_MEM_RD = 4'd1;
  localparam logic [3:0] OPCODE_MEM_WR = 4'd2;
  localparam logic [3:0] OPCODE_MEM_DATA = 4'd8;
  localparam logic [3:0] OPCODE_CMP = 4'd9;
  localparam int LINE_CHUNKS = 4;

  // tracker
  localparam int TRACKER_INDEX_BITS = 7;

  // CRC-16, polynomial 0x1F053, bytes in order, bit 0 of each byte first
  localparam logic [15:0] CRC_POLY = 16'hF053;

  // Because the CRC is linear, crc(M) = CRC_OF_ZEROS ^ crc_linear(M), and the
  // linear parts of disjoint bit sets can be computed apart and XORed later.
  // crc_linear is the bit-serial reference; it is only for constants, because
  // on live data synthesis keeps its 528-step chain and misses the clock.
  function automatic logic [15:0] crc_linear(input logic [MSG_BITS-1:0] message);
    logic [15:0] crc;
    logic feedback;
    crc = 16'h0000;
    for (int i = 0; i < MSG_BITS; i++) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ CRC_POLY;
    end
    return crc;
  endfunction

  // Row b masks the message bits that feed CRC bit b, so on live data each CRC
  // bit is a balanced XOR tree. Column i is the CRC of a lone one at bit i,
  // which is one more zero step for each bit that follows it.
  function automatic logic [15:0][MSG_BITS-1:0] crc_rows();
    logic [15:0][MSG_BITS-1:0] rows;
    logic [15:0] column;
    column = CRC_POLY;
    for (int i = MSG_BITS - 1; i >= 0; i--) begin
      for (int b = 0; b < 16; b++) begin
        rows[b][i] = column[b];
      end
      column = column[15] ? {column[14:0], 1'b0} ^ CRC_POLY : {column[14:0], 1'b0};
    end
    return rows;
  endfunction

  localparam logic [15:0][MSG_BITS-1:0] CRC_ROWS = crc_rows();

  // CRC of 66 zero bytes from the start value
  localparam logic [15:0] CRC_OF_ZEROS = 16'hC942;

  function automatic logic [15:0] crc_flit(input logic [MSG_BITS-1:0] message);
    logic [15:0] crc;
    for (int b = 0; b < 16; b++) begin
      crc[b] = CRC_OF_ZEROS[b] ^ (^(message & CRC_ROWS[b]));
    end
    return crc;
  endfunction

  // slot 0 fields
  function automatic logic [7:0] header_seq(input logic [FLIT_BITS-1:0] flit);
    return flit[23:16];
  endfunction

  function automatic logic [7:0] header_ack(input logic [FLIT_BITS-1:0] flit);
    return flit[31:24];
  endfunction

  function automatic logic [1:0] header_kind(input logic [FLIT_BITS-1:0] flit);
    return flit[33:32];
  endfunction

  function automatic logic header_init_flag(input logic [FLIT_BITS-1:0] flit);
    return flit[34];
  endfunction

  function automatic logic [1:0] header_format(input logic [FLIT_BITS-1:0] flit, input int slot);
    return flit[40 + 2 * (slot - 1) +: 2];
  endfunction

endpackage
