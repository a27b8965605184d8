// Forwarded transmit clock, core_clk inverted and delayed

module cxl_llr_tx_clock #(
  // HB3xp67 adds about 60 ps per stage to a rising edge at SS, and three
  // stages give about 185 ps. The layout marks the line dont_touch and
  // keeps it as synthesis builds it; no script changes the count.
  parameter int STAGES = 3
) (
  input  logic core_clock,
  output logic tx_clock
);

  logic [STAGES:0] stage_out;

  INVx2_ASAP7_75t_R inverter (
    .A (core_clock),
    .Y (stage_out[0])
  );

  for (genvar stage = 0; stage < STAGES; stage++) begin : delay
    HB3xp67_ASAP7_75t_R buffer (
      .A (stage_out[stage]),
      .Y (stage_out[stage + 1])
    );
  end

  assign tx_clock = stage_out[STAGES];

endmodule
