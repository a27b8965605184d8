`timescale 1ns/1ps

// The workload bench, with the activity of the design written as SAIF
module grade_activity_tb;
  cxl_llr_tb bench ();

  string saif_file = "workload.saif";

  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end
endmodule
