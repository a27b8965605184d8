// Scan clock selection at a clock root

module cxl_llr_clock_mux (
  input  logic functional_clock,
  input  logic scan_clock,
  input  logic scan_mode,
  output logic clock_out
);

  logic functional_select;

  // The kit has no multiplexer cell, so an AO22 with an inverted select does
  // the job. Both are instantiated to give the constraints a fixed pin.
  INVx2_ASAP7_75t_R select_inverter (
    .A (scan_mode),
    .Y (functional_select)
  );

  AO22x2_ASAP7_75t_R mux (
    .A1 (functional_clock),
    .A2 (functional_select),
    .B1 (scan_clock),
    .B2 (scan_mode),
    .Y  (clock_out)
  );

endmodule
