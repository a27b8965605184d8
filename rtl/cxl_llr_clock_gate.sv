// Clock gate with its test enable on scan_en

module cxl_llr_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clock
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clock)
  );

endmodule
