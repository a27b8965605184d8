// Flit assembler and alignment hunt
//
// We keep up to sixteen 4-byte words of the next flit in a partial register
// and lay each new beat directly behind them, so every word of the flit and
// partial registers is a one-hot choice among the partial word and the eight
// beat words, with selects decoded from registered state only. Until we are
// locked we cut trial flits and watch their CRC results. A failure drops the
// head word of the partial flit, which moves the next cut 4 bytes further on.

module cxl_llr_flit_assembler
  import cxl_llr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 scan_en,
  input  logic                 rx_path_reset,

  // elastic buffer
  output logic                 eb_rd_en,
  input  logic [BEAT_BITS-1:0] eb_rd_data,
  input  logic                 eb_not_empty,
  input  logic [6:0]           eb_fill,

  // read control
  input  logic                 rx_room,
  input  logic [5:0]           cfg_eb_threshold,

  // flit out (cycle 2)
  output logic                 flit_valid,
  output logic [FLIT_BITS-1:0] flit_data,
  output logic                 flit_aligned,

  // CRC result of the flit cut two cycles earlier (cycle 4)
  input  logic                 crc_valid,
  input  logic                 crc_good,
  input  logic                 crc_malformed,
  input  logic                 line_error,

  // status
  output logic                 aligned
);

  localparam int WORD_BITS = 32;
  localparam int FLIT_WORDS = FLIT_BITS / WORD_BITS;
  localparam int BEAT_WORDS = BEAT_BITS / WORD_BITS;
  localparam int PARTIAL_WORDS = FLIT_WORDS - 1;
  localparam int STREAM_WORDS = PARTIAL_WORDS + BEAT_WORDS;

  // elastic-buffer read
  logic beat_valid;

  assign eb_rd_en = eb_not_empty && (rx_room || eb_fill > {1'b0, cfg_eb_threshold});

  always_ff @(posedge core_clk) begin
    if (rx_path_reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= eb_rd_en;
    end
  end

  // beat words
  logic [BEAT_WORDS-1:0][WORD_BITS-1:0] beat;

  assign beat = eb_rd_data;

  // partial flit and skip
  logic [PARTIAL_WORDS-1:0][WORD_BITS-1:0] partial;
  logic [4:0] fill;
  logic       skip_pending;
  logic       apply_skip;

  assign apply_skip = skip_pending && (fill != 5'd0 || beat_valid);

  logic [PARTIAL_WORDS-1:0][WORD_BITS-1:0] head;

  always_comb begin
    for (int j = 0; j < PARTIAL_WORDS - 1; j++) begin
      head[j] = apply_skip ? partial[j + 1] : partial[j];
    end
    head[PARTIAL_WORDS-1] = partial[PARTIAL_WORDS-1];
  end

  // The beat lands at stream word landing - 1. Landing runs from 0 (a skip
  // with an empty partial flit, which drops the first beat word) up to 17.
  logic [4:0] landing;
  logic       complete;

  assign landing = fill + 5'd1 - {4'd0, apply_skip};
  assign complete = beat_valid && landing > 5'(FLIT_WORDS - BEAT_WORDS);

  logic [PARTIAL_WORDS+1:0] beat_at;
  logic [PARTIAL_WORDS-1:0] keep;

  always_comb begin
    for (int v = 0; v < PARTIAL_WORDS + 2; v++) begin
      beat_at[v] = beat_valid && landing == 5'(v);
    end
    for (int w = 0; w < PARTIAL_WORDS; w++) begin
      keep[w] = landing > 5'(w + 1);
    end
  end

  // stream of up to 24 words
  logic [STREAM_WORDS-1:0][WORD_BITS-1:0] stream;

  always_comb begin
    for (int w = 0; w < STREAM_WORDS; w++) begin
      stream[w] = '0;
      if (w < PARTIAL_WORDS) begin
        stream[w] = {WORD_BITS{keep[w]}} & head[w];
      end
      for (int k = 0; k < BEAT_WORDS; k++) begin
        if (w - k >= -1 && w - k <= PARTIAL_WORDS) begin
          stream[w] = stream[w] | ({WORD_BITS{beat_at[w - k + 1]}} & beat[k]);
        end
      end
    end
  end

  // partial and flit registers on gated clocks
  // A completed flit leaves at most seven words behind, which land in the low
  // words. The high words only load from a beat or skip without a completed
  // flit, so they get a gate of their own instead of a hold mux.
  localparam int LOW_WORDS = STREAM_WORDS - FLIT_WORDS;

  logic [LOW_WORDS-1:0][WORD_BITS-1:0]               partial_low;
  logic [PARTIAL_WORDS-LOW_WORDS-1:0][WORD_BITS-1:0] partial_high;
  logic partial_load;
  logic partial_high_load;
  logic partial_clock;
  logic partial_high_clock;
  logic flit_clock;

  assign partial_load = complete || beat_valid || apply_skip;
  assign partial_high_load = partial_load && !complete;

  cxl_llr_clock_gate partial_gate (
    .clock       (core_clk),
    .enable      (partial_load),
    .scan_en     (scan_en),
    .gated_clock (partial_clock)
  );

  cxl_llr_clock_gate partial_high_gate (
    .clock       (core_clk),
    .enable      (partial_high_load),
    .scan_en     (scan_en),
    .gated_clock (partial_high_clock)
  );

  cxl_llr_clock_gate flit_gate (
    .clock       (core_clk),
    .enable      (complete),
    .scan_en     (scan_en),
    .gated_clock (flit_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_low <= complete ? stream[STREAM_WORDS-1:FLIT_WORDS] : stream[LOW_WORDS-1:0];
  end

  always_ff @(posedge partial_high_clock) begin
    partial_high <= stream[PARTIAL_WORDS-1:LOW_WORDS];
  end

  assign partial = {partial_high, partial_low};

  always_ff @(posedge flit_clock) begin
    flit_data <= stream[FLIT_WORDS-1:0];
  end

  // alignment hunt
  logic       good_seen;
  logic [2:0] fail_count;
  logic       counted_flit;
  logic       counted_stage;
  logic       counted_result;
  logic       intact;
  logic       result_good;
  logic       result_bad;
  logic       drop;

  // Malformed flits and line errors fail as a bad CRC does. A cut of repeated
  // flits 4k bytes late can still pass the CRC, and only the format check
  // rejects it.
  assign intact = crc_good && !crc_malformed && !line_error;
  assign result_good = crc_valid && counted_result && intact;
  assign result_bad = crc_valid && counted_result && !intact;
  assign drop = result_bad && (!aligned || fail_count == 3'd7);

  always_ff @(posedge core_clk) begin
    if (rx_path_reset) begin
      fill <= 5'd0;
      skip_pending <= 1'b0;
      flit_valid <= 1'b0;
      counted_flit <= 1'b0;
      counted_stage <= 1'b0;
      counted_result <= 1'b0;
      aligned <= 1'b0;
      good_seen <= 1'b0;
      fail_count <= 3'd0;
    end else begin
      fill <= landing - 5'd1 + (beat_valid ? 5'd8 : 5'd0) - (complete ? 5'd17 : 5'd0);
      skip_pending <= (skip_pending && !apply_skip) || drop;
      flit_valid <= complete;

      // Results of flits cut before a skip are stale and never counted.
      counted_flit <= complete && !drop;
      counted_stage <= counted_flit && !drop;
      counted_result <= counted_stage && !drop;

      if (!aligned) begin
        if (result_good && good_seen) begin
          aligned <= 1'b1;
          good_seen <= 1'b0;
        end else if (result_good) begin
          good_seen <= 1'b1;
        end else if (result_bad) begin
          good_seen <= 1'b0;
        end
      end else begin
        if (drop) begin
          aligned <= 1'b0;
        end
        if (result_good) begin
          fail_count <= 3'd0;
        end else if (result_bad) begin
          fail_count <= fail_count + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (complete) begin
      flit_aligned <= aligned;
    end
  end

endmodule
