// Transmit gearbox
//
// We cut whole flits into 256-bit beats and send M beats in every N cycles,
// as TX_CADENCE sets them (8 of 9 at 1.125 GHz). Protocol flits wait in a two-place queue behind the flit on the
// wire, and every flit time without a protocol flit gets an idle, retry or
// init flit formed here. Because only a few header bits of those vary, their
// CRC is a constant plus a small XOR matrix, so a retry request can be
// scheduled one cycle before the beat that starts it.

module cxl_llr_tx_gearbox
  import cxl_llr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 core_reset,
  input  logic                 scan_en,

  // TX_CADENCE, M beats in every N cycles, 0 when stopped
  input  logic [7:0]           cfg_tx_beats,
  input  logic [7:0]           cfg_tx_window,

  // sequence controller
  input  logic                 link_run,
  input  logic                 tx_flush,
  input  logic [7:0]           exchange_number,
  input  logic [7:0]           partner_number,
  input  logic                 init_flag,
  output logic                 init_flag_sent,
  output logic [7:0]           init_sent_ack,
  input  logic [7:0]           rx_expected,
  input  logic                 retry_pending,
  output logic                 retry_sent,
  input  logic                 answer_pending,

  // from the transmit CRC
  input  logic                 tx_flit_valid,
  input  logic [FLIT_BITS-1:0] tx_flit,

  // to the transmit select: one queue place freed
  output logic                 gear_credit,

  // to the launch registers
  output logic                 beat_valid,
  output logic [BEAT_BITS-1:0] beat_data
);

  localparam int PLACES = 2;
  localparam int WORDS = FLIT_BITS / 32;
  localparam int BEAT_WORDS = BEAT_BITS / 32;
  localparam int FIELD_LOW = 16;
  localparam int FIELD_BITS = 19;

  // header fields of a link-control flit, from message bit 16 up
  typedef struct packed {
    logic       init_flag;
    logic [1:0] kind;
    logic [7:0] ack;
    logic [7:0] seq;
  } control_fields_t;

  // control flit CRC
  function automatic logic [FIELD_BITS-1:0][15:0] control_columns();
    logic [FIELD_BITS-1:0][15:0] columns;
    for (int i = 0; i < FIELD_BITS; i++) begin
      columns[i] = crc_linear(MSG_BITS'(1) << (FIELD_LOW + i));
    end
    return columns;
  endfunction

  localparam logic [FIELD_BITS-1:0][15:0] CONTROL_COLUMNS = control_columns();
  localparam logic [15:0] CONTROL_CRC = crc_flit(MSG_BITS'(ID_CONTROL));

  function automatic logic [15:0] control_crc(input control_fields_t fields);
    logic [15:0] crc;
    crc = CONTROL_CRC;
    for (int i = 0; i < FIELD_BITS; i++) begin
      if (fields[i]) begin
        crc = crc ^ CONTROL_COLUMNS[i];
      end
    end
    return crc;
  endfunction

  logic flush;

  assign flush = tx_flush || !link_run;

  // Transmit cadence. A cycle carries a beat when the phase P is at least
  // the gap N - M; P then drops by the gap, and otherwise it rises by M.
  // The pattern takes a new M and N only when P returns to 0, so a write
  // never cuts a window short. Stopped, or after reset, M and the gap are 0,
  // P stays 0 and the register is looked at in every cycle.
  logic [7:0] cadence_beats;
  logic [7:0] cadence_gap;
  logic [7:0] phase;
  logic [7:0] phase_next;
  logic       restart;
  logic       hole;

  assign phase_next = hole ? phase + cadence_beats : phase - cadence_gap;
  assign restart = phase_next == 8'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cadence_beats <= '0;
      cadence_gap <= '0;
      phase <= '0;
      hole <= 1'b1;
    end else if (restart) begin
      cadence_beats <= cfg_tx_beats;
      cadence_gap <= cfg_tx_window - cfg_tx_beats;
      phase <= '0;
      hole <= cfg_tx_window == 8'd0 || cfg_tx_beats != cfg_tx_window;
    end else begin
      phase <= phase_next;
      hole <= phase_next < cadence_gap;
    end
  end

  // Words of the current flit still to send, one-hot. A beat with fewer
  // than eight left starts the next flit.
  logic [WORDS-1:0] remaining;
  logic             start;

  assign start = !hole && |remaining[BEAT_WORDS-1:0];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      remaining <= WORDS'(1);
    end else if (!hole) begin
      if (start) begin
        remaining <= remaining << (WORDS - BEAT_WORDS);
      end else begin
        remaining <= remaining >> BEAT_WORDS;
      end
    end
  end

  // protocol flit queue
  logic [PLACES-1:0][FLIT_BITS-1:0] queue;
  logic [1:0]                       queue_count;
  logic [1:0]                       queue_count_next;
  logic                             push;
  logic                             pop;

  assign push = tx_flit_valid && !flush;

  always_comb begin
    if (flush) begin
      queue_count_next = '0;
    end else begin
      queue_count_next = queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count_next;
    end
  end

  // queue places, each on its own gated clock
  for (genvar place = 0; place < PLACES; place++) begin : queue_store
    logic load_new;
    logic load_next;
    logic place_clock;

    assign load_new = push && 2'(place) == queue_count - 2'(pop);
    assign load_next = pop && place < PLACES - 1;

    cxl_llr_clock_gate gate (
      .clock       (core_clk),
      .enable      (load_new || load_next),
      .scan_en     (scan_en),
      .gated_clock (place_clock)
    );

    always_ff @(posedge place_clock) begin
      queue[place] <= load_new ? tx_flit : queue[(place + 1) % PLACES];
    end
  end

  // schedule: the next flit to start, chosen a cycle ahead
  logic                  retry_wanted;
  logic                  answer_wanted;
  logic                  use_protocol;
  control_fields_t       control_fields;
  logic [15:0]           control_fields_crc;
  logic [7:0]            wire_next_seq;
  control_fields_t       fields_next;

  // The controller clears retry_pending on our retry_sent pulse, so the
  // level still reads high in that cycle and is ignored there. A new failure
  // in the same cycle keeps it high and gets its own request.
  assign retry_wanted = retry_pending && !retry_sent && link_run;

  // The answer is cleared the same way, on init_flag_sent. It waits behind
  // protocol flits, because it only takes the place of an idle.
  assign answer_wanted = answer_pending && !init_flag_sent && link_run;

  always_comb begin
    if (retry_wanted) begin
      fields_next = '{init_flag: 1'b0, kind: KIND_RETRY, ack: rx_expected, seq: 8'd0};
    end else if (answer_wanted) begin
      fields_next = '{init_flag: 1'b1, kind: KIND_INIT, ack: partner_number, seq: exchange_number};
    end else if (!link_run) begin
      fields_next = '{init_flag: init_flag, kind: KIND_INIT, ack: partner_number, seq: exchange_number};
    end else begin
      fields_next = '{init_flag: 1'b0, kind: KIND_IDLE, ack: rx_expected, seq: wire_next_seq};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      use_protocol <= 1'b0;
    end else begin
      use_protocol <= !retry_wanted && queue_count_next != 2'd0;
    end
  end

  // The fields load in reset too, so the first flit after reset is an init
  // flit with the new exchange number.
  always_ff @(posedge core_clk) begin
    control_fields <= fields_next;
    control_fields_crc <= control_crc(fields_next);
  end

  // next flit
  logic                 protocol_start;
  logic                 control_start;
  logic [FLIT_BITS-1:0] control_flit;
  logic [FLIT_BITS-1:0] next_flit;

  assign protocol_start = start && use_protocol && !flush;
  assign control_start = start && !protocol_start;
  assign pop = protocol_start;
  assign gear_credit = protocol_start;

  always_comb begin
    control_flit = '0;
    control_flit[15:0] = ID_CONTROL;
    control_flit[FIELD_LOW +: FIELD_BITS] = control_fields;
    control_flit[MSG_BITS +: 16] = control_fields_crc;
  end

  assign next_flit = protocol_start ? queue[0] : control_flit;

  // Number after the last protocol flit started, carried by idle flits.
  always_ff @(posedge core_clk) begin
    if (core_reset || !link_run) begin
      wire_next_seq <= '0;
    end else if (protocol_start) begin
      wire_next_seq <= header_seq(queue[0]) + 8'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      retry_sent <= 1'b0;
      init_flag_sent <= 1'b0;
    end else begin
      retry_sent <= control_start && control_fields.kind == KIND_RETRY;
      init_flag_sent <= control_start && control_fields.kind == KIND_INIT && control_fields.init_flag;
    end
  end

  always_ff @(posedge core_clk) begin
    init_sent_ack <= control_fields.ack;
  end

  // current flit, in two banks on gated clocks
  // Word 0 leaves with the start beat and is never read back, so the lower
  // bank ends at word 8 and each bank keeps 256 flops.
  localparam int LOW_BITS = 32 * 9;

  logic [FLIT_BITS-1:0]          current_flit;
  logic [LOW_BITS-1:0]           current_low;
  logic [FLIT_BITS-LOW_BITS-1:0] current_high;
  logic                          current_low_clock;
  logic                          current_high_clock;

  cxl_llr_clock_gate current_low_gate (
    .clock       (core_clk),
    .enable      (start),
    .scan_en     (scan_en),
    .gated_clock (current_low_clock)
  );

  cxl_llr_clock_gate current_high_gate (
    .clock       (core_clk),
    .enable      (start),
    .scan_en     (scan_en),
    .gated_clock (current_high_clock)
  );

  always_ff @(posedge current_low_clock) begin
    current_low <= next_flit[LOW_BITS-1:0];
  end

  always_ff @(posedge current_high_clock) begin
    current_high <= next_flit[FLIT_BITS-1:LOW_BITS];
  end

  assign current_flit = {current_high, current_low};

  // beat: the rest of the current flit, then the head of the next
  logic [BEAT_BITS-1:0] beat;

  always_comb begin
    beat = '0;
    for (int word = 0; word < BEAT_WORDS; word++) begin
      for (int left = 0; left < WORDS; left++) begin
        if (remaining[left]) begin
          if (word < left) begin
            beat[32*word +: 32] |= current_flit[32*(WORDS - left + word) +: 32];
          end else begin
            beat[32*word +: 32] |= next_flit[32*(word - left) +: 32];
          end
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= !hole;
    end
  end

  // lanes are zero in a low cycle and in reset
  always_ff @(posedge core_clk) begin
    beat_data <= (hole || core_reset) ? '0 : beat;
  end

endmodule
