`timescale 1ns/1ps

// The workload bench beside the enable monitor that scripts/gating_table.py writes
module power_probe_tb;
  cxl_llr_tb bench ();
  power_monitor monitor ();
endmodule
