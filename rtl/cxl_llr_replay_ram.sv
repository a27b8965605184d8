// Replay buffer macros: slots 0-1, slots 2-3, and ID with parity

module cxl_llr_replay_ram (
  input  logic         core_clk,
  input  logic         ram_enable,
  input  logic         ram_write,
  input  logic [5:0]   ram_address,
  input  logic [532:0] ram_write_data,
  output logic [532:0] ram_read_data
);

  fakeram7_64x256 low_slots (
    .clk     (core_clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data[255:0]),
    .rd_out  (ram_read_data[255:0])
  );

  fakeram7_64x256 high_slots (
    .clk     (core_clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data[511:256]),
    .rd_out  (ram_read_data[511:256])
  );

  fakeram7_64x21 id_parity (
    .clk     (core_clk),
    .ce_in   (ram_enable),
    .we_in   (ram_write),
    .addr_in (ram_address),
    .wd_in   (ram_write_data[532:512]),
    .rd_out  (ram_read_data[532:512])
  );

endmodule
