// Reset synchronizer with asynchronous assertion and scan bypass

module cxl_llr_reset_sync #(
  parameter int INPUTS = 1
) (
  input  logic              clock,
  input  logic [INPUTS-1:0] reset_in_n,
  input  logic              scan_mode,
  output logic              reset_out
);

  logic       raw_reset_n;
  logic [1:0] stages;

  // any input in reset resets the output
  assign raw_reset_n = &reset_in_n;

  always_ff @(posedge clock or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      stages <= 2'b11;
    end else begin
      stages <= {stages[0], 1'b0};
    end
  end

  // In scan mode the tester drives the reset straight from the pins, because
  // these flops are outside the chains.
  assign reset_out = scan_mode ? !raw_reset_n : stages[1];

endmodule
