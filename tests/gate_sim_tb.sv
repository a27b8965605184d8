`timescale 1ns/1ps

// Does a simulator take the kit's flop models as flops? A shift register of
// the flop types in the final netlists, each stage on a clock behind a
// different number of buffers (one behind a clock gate), must move one stage
// an edge, and a bench process that samples the last stage at the clock's
// edge must see the value from before the edge. A simulator that updates the
// flop models' outputs at once lets a value run through several stages in one
// edge, as a gate-level run of a whole netlist would then do on every short
// path. With RACING_STAGE defined, stage 2 is a flop written with a blocking
// assignment, which must fail the check (make gate-sim-check-selftest).
module gate_sim_tb;
  localparam int STAGES = 6;

  logic clk = 1'b0;
  logic d = 1'b0;
  logic enable = 1'b1;
  wire [STAGES-1:0] qn;
  wire [STAGES-1:0] q;
  wire clk_b1, clk_b2, clk_b3, clk_b4, clk_gated;

  // clock buffers of different depths, as in a clock tree
  BUFx12f_ASAP7_75t_L buffer1 (.A(clk), .Y(clk_b1));
  BUFx4_ASAP7_75t_L buffer2 (.A(clk_b1), .Y(clk_b2));
  BUFx2_ASAP7_75t_R buffer3 (.A(clk_b2), .Y(clk_b3));
  HB1xp67_ASAP7_75t_R buffer4 (.A(clk_b3), .Y(clk_b4));
  ICGx4_ASAP7_75t_L gate (.CLK(clk_b1), .ENA(enable), .SE(1'b0), .GCLK(clk_gated));

  // each stage's output through an inverter cell, as in a netlist
  for (genvar i = 0; i < STAGES; i++) begin : inverters
    INVx1_ASAP7_75t_R inverter (.A(qn[i]), .Y(q[i]));
  end

  SDFHx1_ASAP7_75t_R stage0 (.D(d), .SE(1'b0), .SI(1'b0), .CLK(clk_b4), .QN(qn[0]));
  SDFHx1_ASAP7_75t_L stage1 (.D(q[0]), .SE(1'b0), .SI(1'b0), .CLK(clk), .QN(qn[1]));
`ifdef RACING_STAGE
  logic racing;
  always @(posedge clk_b2) racing = q[1];
  assign qn[2] = ~racing;
`else
  SDFHx2_ASAP7_75t_SL stage2 (.D(q[1]), .SE(1'b0), .SI(1'b0), .CLK(clk_b2), .QN(qn[2]));
`endif
  SDFHx4_ASAP7_75t_R stage3 (.D(q[2]), .SE(1'b0), .SI(1'b0), .CLK(clk_gated), .QN(qn[3]));
  DFFASRHQNx1_ASAP7_75t_R stage4 (.D(q[3]), .RESETN(1'b1), .SETN(1'b1), .CLK(clk_b3), .QN(qn[4]));
  SDFHx1_ASAP7_75t_L stage5 (.D(q[4]), .SE(1'b0), .SI(1'b0), .CLK(clk_b1), .QN(qn[5]));

  logic sampled;
  always @(posedge clk) sampled <= q[STAGES-1];

  int errors = 0;
  logic [STAGES-1:0] expected;
  logic expected_sample;

  initial begin
    // flush with zeros, then one 1 through the register
    repeat (STAGES + 2) begin
      #1 clk = 1'b1;
      #1 clk = 1'b0;
    end
    expected = '0;
    expected_sample = 1'b0;
    for (int edge_count = 0; edge_count < STAGES + 4; edge_count++) begin
      d = edge_count == 0;
      #0.5;
      expected_sample = expected[STAGES-1];
      expected = {expected[STAGES-2:0], d};
      #0.5 clk = 1'b1;
      #0.5;
      if (q !== expected || sampled !== expected_sample) begin
        $display("gate_sim: edge %0d: stages %b, expected %b; bench sampled %b, expected %b",
                 edge_count, q, expected, sampled, expected_sample);
        errors++;
      end
      #0.5 clk = 1'b0;
    end
    if (errors == 0) $display("GATE SIM PASS: %0d stages of the kit's flops moved one stage an edge", STAGES);
    else $display("GATE SIM FAIL: %0d edges wrong", errors);
    $finish;
  end
endmodule
