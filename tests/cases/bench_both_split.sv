// Bound into the bench top by make bench-both-selftest, so that one simulator fails a run
// the other passes. The index is wider than the range needs and points past it: Verilator
// cuts it to three bits and reads bit 1, where the language reads out of range as 0.
module bench_both_split;
  logic [7:0] word = 8'h02;
  logic [3:0] index = 4'd9;

  initial begin
    #1;
    if (word[index] === 1'b1) $display("BENCH FAIL");
  end
endmodule

bind cxl_llr_tb bench_both_split split ();
