// Flit fields, CRC and lane order as the testbench sees them
package cxl_llr_tb_pkg;

  typedef logic [543:0] flit_t;
  typedef logic [127:0] slot_t;
  typedef logic [255:0] beat_t;
  typedef logic [7:0][31:0] lanes_t;

  localparam logic [15:0] PROTOCOL_ID = 16'hA5C3;
  localparam logic [15:0] CONTROL_ID = 16'h5A3C;

  localparam logic [1:0] KIND_IDLE = 2'd0;
  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_INIT = 2'd2;

  localparam logic [1:0] FORMAT_EMPTY = 2'd0;
  localparam logic [1:0] FORMAT_HEADER = 2'd1;
  localparam logic [1:0] FORMAT_DATA = 2'd2;

  localparam logic [3:0] OPCODE_MEM_RD = 4'd1;
  localparam logic [3:0] OPCODE_MEM_WR = 4'd2;
  localparam logic [3:0] OPCODE_MEM_DATA = 4'd8;
  localparam logic [3:0] OPCODE_CMP = 4'd9;
  localparam logic [3:0] OPCODE_CREDIT = 4'd14;

  // flit classes, also used to pick injected errors
  typedef enum int {
    FLIT_PROTOCOL = 0,
    FLIT_IDLE = 1,
    FLIT_RETRY = 2,
    FLIT_INIT = 3,
    FLIT_MALFORMED = 4
  } flit_class_t;

  typedef enum int {
    DAMAGE_CRC = 0,
    DAMAGE_HEADER = 1,
    DAMAGE_PAYLOAD = 2,
    DAMAGE_FORMAT = 3,
    DAMAGE_LINE = 4
  } damage_t;

  // register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_RETRY_TIMEOUT = 12'h00C;
  localparam logic [11:0] REG_RETRY_LIMIT = 12'h010;
  localparam logic [11:0] REG_EB_THRESHOLD = 12'h014;
  localparam logic [11:0] REG_TRACKER_COUNT = 12'h018;
  localparam logic [11:0] REG_CRC_ERRORS = 12'h01C;
  localparam logic [11:0] REG_RETRIES_SENT = 12'h020;
  localparam logic [11:0] REG_REPLAYS = 12'h024;
  localparam logic [11:0] REG_SEQ_STATE = 12'h028;
  localparam logic [11:0] REG_TX_CADENCE = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h434C4C52;

  function automatic logic [15:0] flit_crc(input flit_t flit);
    logic [15:0] crc;
    logic feedback;
    crc = 16'hFFFF;
    for (int index = 0; index < 528; index++) begin
      feedback = crc[15] ^ flit[index];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'hF053;
    end
    return crc;
  endfunction

  function automatic flit_t seal(input flit_t flit);
    flit[543:528] = flit_crc(flit);
    return flit;
  endfunction

  function automatic bit crc_good(input flit_t flit);
    return flit[543:528] == flit_crc(flit);
  endfunction

  // header fields
  function automatic logic [15:0] flit_id(input flit_t flit);
    return flit[15:0];
  endfunction

  function automatic logic [7:0] flit_seq(input flit_t flit);
    return flit[23:16];
  endfunction

  function automatic logic [7:0] flit_ack(input flit_t flit);
    return flit[31:24];
  endfunction

  function automatic logic [1:0] flit_kind(input flit_t flit);
    return flit[33:32];
  endfunction

  function automatic logic flit_flag(input flit_t flit);
    return flit[34];
  endfunction

  function automatic logic [1:0] slot_format(input flit_t flit, input int slot);
    return flit[40 + 2 * (slot - 1) +: 2];
  endfunction

  function automatic slot_t flit_slot(input flit_t flit, input int slot);
    return flit[16 + 128 * slot +: 128];
  endfunction

  function automatic flit_t set_ack(input flit_t flit, input logic [7:0] ack);
    flit[31:24] = ack;
    return flit;
  endfunction

  function automatic flit_t control_flit(input logic [1:0] kind, input logic [7:0] seq, input logic [7:0] ack,
                                         input logic flag);
    flit_t flit;
    flit = '0;
    flit[15:0] = CONTROL_ID;
    flit[23:16] = seq;
    flit[31:24] = ack;
    flit[33:32] = kind;
    flit[34] = flag;
    return seal(flit);
  endfunction

  // Slots are packed in order. The CRC is left for the sender, which fills in the ack first.
  function automatic flit_t protocol_flit(input logic [7:0] seq, input logic [1:0] formats[3], input slot_t slots[3]);
    flit_t flit;
    flit = '0;
    flit[15:0] = PROTOCOL_ID;
    flit[23:16] = seq;
    for (int slot = 1; slot <= 3; slot++) begin
      flit[40 + 2 * (slot - 1) +: 2] = formats[slot - 1];
      if (formats[slot - 1] != FORMAT_EMPTY) flit[16 + 128 * slot +: 128] = slots[slot - 1];
    end
    return flit;
  endfunction

  function automatic flit_class_t classify(input flit_t flit);
    if (flit[15:0] == PROTOCOL_ID) return FLIT_PROTOCOL;
    if (flit[15:0] != CONTROL_ID) return FLIT_MALFORMED;
    case (flit[33:32])
      KIND_IDLE: return FLIT_IDLE;
      KIND_RETRY: return FLIT_RETRY;
      KIND_INIT: return FLIT_INIT;
      default: return FLIT_MALFORMED;
    endcase
  endfunction

  // Format checks that need no line state
  function automatic bit malformed_alone(input flit_t flit);
    flit_class_t flit_class;
    flit_class = classify(flit);
    if (flit_class == FLIT_MALFORMED) return 1;
    for (int slot = 1; slot <= 3; slot++) begin
      if (flit_class != FLIT_PROTOCOL && slot_format(flit, slot) != FORMAT_EMPTY) return 1;
      if (slot_format(flit, slot) == 2'd3) return 1;
    end
    if (flit_class == FLIT_PROTOCOL && flit[33:32] != 2'd0) return 1;
    return 0;
  endfunction

  // Line rule over the slots of a protocol flit. data_opcode is the opcode that opens a line in
  // this direction. Returns 1 when the flit breaks the rule and updates owed otherwise.
  function automatic bit breaks_line_rule(input flit_t flit, input logic [3:0] data_opcode, inout int owed);
    int count;
    count = owed;
    for (int slot = 1; slot <= 3; slot++) begin
      case (slot_format(flit, slot))
        FORMAT_HEADER: begin
          if (count != 0) return 1;
          if (flit_slot(flit, slot)[3:0] == data_opcode) count = 4;
        end
        FORMAT_DATA: begin
          if (count == 0) return 1;
          count--;
        end
        default: ;
      endcase
    end
    owed = count;
    return 0;
  endfunction

  // modulo-256 comparisons
  function automatic bit is_older(input logic [7:0] number, input logic [7:0] expected);
    logic [7:0] distance;
    distance = expected - number;
    return distance >= 8'd1 && distance <= 8'd128;
  endfunction

  function automatic bit is_newer(input logic [7:0] number, input logic [7:0] expected);
    logic [7:0] distance;
    distance = number - expected;
    return distance >= 8'd1 && distance <= 8'd127;
  endfunction

  // number lies from low to high, both included
  function automatic bit in_window(input logic [7:0] number, input logic [7:0] low, input logic [7:0] high);
    logic [7:0] offset;
    logic [7:0] span;
    offset = number - low;
    span = high - low;
    return offset <= span;
  endfunction

  // byte j of a beat is on lane j mod 8, byte j div 8 of that lane
  function automatic lanes_t beat_to_lanes(input beat_t beat);
    lanes_t lanes;
    for (int j = 0; j < 32; j++) lanes[j % 8][8 * (j / 8) +: 8] = beat[8 * j +: 8];
    return lanes;
  endfunction

  function automatic beat_t lanes_to_beat(input lanes_t lanes);
    beat_t beat;
    for (int j = 0; j < 32; j++) beat[8 * j +: 8] = lanes[j % 8][8 * (j / 8) +: 8];
    return beat;
  endfunction

  function automatic logic [3:0] opcode(input slot_t header);
    return header[3:0];
  endfunction

  function automatic logic [15:0] tag(input slot_t header);
    return header[19:4];
  endfunction

  // Data chunk k of a read's answer. It carries the read header, so data of another read with
  // the same tag cannot pass.
  function automatic slot_t read_chunk(input slot_t read_header, input int chunk);
    return {read_header[127:4] ^ {31{chunk[3:0]}}, chunk[3:0]};
  endfunction

endpackage
