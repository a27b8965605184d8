// Bound into the block by make xstate-bench-selftest: tl_link_up is forced
// unknown for a few cycles once the link has come up.
module xstate_planted_x;
  initial begin
    wait (cxl_llr.tl_link_up === 1'b1);
    #20;
    force cxl_llr.tl_link_up = 1'bx;
    #4;
    release cxl_llr.tl_link_up;
  end
endmodule

bind cxl_llr xstate_planted_x planted_x ();
