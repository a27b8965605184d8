// We write every valid beat into four 64x64 register files, one per lane pair,
// and read them in core_clk. Gray write and read pointers cross through
// two-flop synchronizers, and a beat that finds the buffer full is dropped.
// Both sides reset together because rx_reset and rx_path_reset come from the
// same pair of pins, so a reset of one domain alone cannot leave stale pointers.

module cxl_llr_elastic_buffer (
  input  logic         rx_clock,
  input  logic         rx_reset,
  input  logic         beat_valid,
  input  logic [255:0] beat_data,

  input  logic         core_clock,
  input  logic         rx_path_reset,
  input  logic         eb_rd_en,
  output logic [255:0] eb_rd_data,
  output logic         eb_not_empty,
  output logic [6:0]   eb_fill
);

  function automatic logic [6:0] binary_to_gray(input logic [6:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int bit_index = 5; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  // write side
  logic [6:0] write_pointer;
  logic [6:0] write_gray;
  logic [6:0] read_gray;
  logic [6:0] read_gray_synced;
  logic       full;
  logic       write_enable;

  cxl_llr_sync #(.WIDTH(7)) read_pointer_sync (
    .clock    (rx_clock),
    .reset    (rx_reset),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[6:5], read_gray_synced[4:0]};
  assign write_enable = beat_valid && !full;

  always_ff @(posedge rx_clock) begin
    if (rx_reset) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 7'd1;
      write_gray <= binary_to_gray(write_pointer + 7'd1);
    end
  end

  // read side
  logic [6:0] read_pointer;
  logic [6:0] write_gray_synced;
  logic [6:0] written;
  logic [6:0] readable;
  logic [6:0] fill_next;

  cxl_llr_sync #(.WIDTH(7)) write_pointer_sync (
    .clock    (core_clock),
    .reset    (rx_path_reset),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  // The pop only selects between two precomputed counts, to keep eb_rd_en off
  // the subtractor.
  assign written = gray_to_binary(write_gray_synced);
  assign readable = written - read_pointer;
  assign fill_next = eb_rd_en ? readable - 7'd1 : readable;

  always_ff @(posedge core_clock) begin
    if (rx_path_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      eb_fill <= '0;
      eb_not_empty <= 1'b0;
    end else begin
      eb_fill <= fill_next;
      eb_not_empty <= fill_next != 7'd0;
      if (eb_rd_en) begin
        read_pointer <= read_pointer + 7'd1;
        read_gray <= binary_to_gray(read_pointer + 7'd1);
      end
    end
  end

  // storage, lanes 2p and 2p+1 in register file p
  for (genvar pair = 0; pair < 4; pair++) begin : lane_pair
    logic [63:0] write_word;
    logic [63:0] read_word;

    for (genvar position = 0; position < 4; position++) begin : position_bytes
      assign write_word[8 * position +: 8] = beat_data[8 * (8 * position + 2 * pair) +: 8];
      assign write_word[32 + 8 * position +: 8] = beat_data[8 * (8 * position + 2 * pair + 1) +: 8];
      assign eb_rd_data[8 * (8 * position + 2 * pair) +: 8] = read_word[8 * position +: 8];
      assign eb_rd_data[8 * (8 * position + 2 * pair + 1) +: 8] = read_word[32 + 8 * position +: 8];
    end

    cxl_llr_eb_ram ram (
      .write_clock   (rx_clock),
      .write_enable  (write_enable),
      .write_address (write_pointer[5:0]),
      .write_data    (write_word),
      .read_clock    (core_clock),
      .read_enable   (eb_rd_en),
      .read_address  (read_pointer[5:0]),
      .read_data     (read_word)
    );
  end

endmodule
