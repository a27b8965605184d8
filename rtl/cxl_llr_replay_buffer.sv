// Replay buffer: 64 flits without CRC, with parity per slot and on the ID

module cxl_llr_replay_buffer
  import cxl_llr_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_reset,

  // one access a cycle, read data one cycle after rb_read
  input  logic                rb_write,
  input  logic                rb_read,
  input  logic [5:0]          rb_entry,
  input  logic [MSG_BITS-1:0] rb_write_message,
  input  logic [3:0]          rb_write_parity,   // parity of each slot of the message
  output logic [MSG_BITS-1:0] rb_read_message,

  // registers
  input  logic                cfg_inject_parity,
  output logic                inject_parity_done,
  output logic                replay_parity_error
);

  localparam int ID_BITS = 16;
  localparam int SLOTS = 4;

  function automatic logic [SLOTS:0] parity_of(input logic [MSG_BITS-1:0] message);
    logic [SLOTS:0] parity;
    for (int slot = 0; slot < SLOTS; slot++) begin
      parity[slot] = ^message[ID_BITS + SLOT_BITS * slot +: SLOT_BITS];
    end
    parity[SLOTS] = ^message[ID_BITS-1:0];
    return parity;
  endfunction

  // parity injection
  logic inject_armed;
  logic inject;

  assign inject = rb_write && cfg_inject_parity && inject_armed;

  // The CONTROL bit clears itself a cycle or two after our report, so we
  // disarm on use and rearm only once the bit reads low. That keeps a
  // second write in between from taking a second error.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      inject_armed <= 1'b1;
      inject_parity_done <= 1'b0;
    end else begin
      if (inject) begin
        inject_armed <= 1'b0;
      end else if (!cfg_inject_parity) begin
        inject_armed <= 1'b1;
      end
      inject_parity_done <= inject;
    end
  end

  // macros
  logic [SLOTS:0] write_parity;
  logic [532:0]   write_word;
  logic [532:0]   read_word;

  // The slot parity arrives with the message from registers. Only the ID's
  // parity, a constant, and the injected error are formed at the write.
  assign write_parity = {(^rb_write_message[ID_BITS-1:0]) ^ inject, rb_write_parity};
  assign write_word = {write_parity, rb_write_message[ID_BITS-1:0], rb_write_message[MSG_BITS-1:ID_BITS]};

  cxl_llr_replay_ram ram (
    .core_clk       (core_clk),
    .ram_enable     (rb_write || rb_read),
    .ram_write      (rb_write),
    .ram_address    (rb_entry),
    .ram_write_data (write_word),
    .ram_read_data  (read_word)
  );

  assign rb_read_message = {read_word[511:0], read_word[527:512]};

  // parity check of every read
  logic read_done;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_done <= 1'b0;
      replay_parity_error <= 1'b0;
    end else begin
      read_done <= rb_read;
      replay_parity_error <= read_done && (parity_of(rb_read_message) != read_word[532:528]);
    end
  end

endmodule
