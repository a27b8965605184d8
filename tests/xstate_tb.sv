// Bound into the RTL for the four-state runs of the bench (make xstate-bench)

// The exchange number has no reset. We give it a start value drawn from the
// bench's +seed at time 0 and release it at once, so the design counts on from
// there. The draw takes a private copy of the seed and leaves the bench's own
// random sequence alone. The first $random of a small seed has a low byte of
// zero, so the second draw is taken.
module xstate_exchange_start;
  int seed;
  int draw;
  logic [7:0] start;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($random(seed));
    draw = $random(seed);
    start = draw[31:24];
    force cxl_llr_seq_controller.exchange_number = start;
    release cxl_llr_seq_controller.exchange_number;
    $display("xstate: exchange number starts at %0d", start);
  end
endmodule

// Unknown outputs of the block, sampled half a cycle after they launch once
// the domain's synchronized reset has been low for two cycles. Data outputs
// count only while their valid is high.
module xstate_output_watch (
  input logic         core_clock,
  input logic         core_reset,
  input logic         ahb_clock,
  input logic         ahb_reset,
  input logic         tx_clk,
  input logic         tx_valid,
  input logic [255:0] tx_lanes,
  input logic         tl_req_valid,
  input logic [255:0] tl_req_data,
  input logic [1:0]   tl_req_slot_valid,
  input logic [1:0]   tl_req_slot_kind,
  input logic [7:0]   tl_req_seq,
  input logic         tl_req_last,
  input logic         tl_verdict_valid,
  input logic         tl_verdict_good,
  input logic [7:0]   tl_verdict_seq,
  input logic         tl_rsp_ready,
  input logic         tl_link_up,
  input logic         ahb_hreadyout,
  input logic         ahb_hresp,
  input logic [15:0]  scan_out
);
  int core_settled = 0;
  int ahb_settled = 0;
  int core_samples = 0;
  int ahb_samples = 0;
  int unknown [string];
  realtime first_unknown [string];

  function automatic void sample(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = $realtime;
        $display("xstate: first unknown %s = %h at %0.3f ns", name, value, $realtime);
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge core_clock) begin
    core_settled = core_reset === 1'b0 ? core_settled + 1 : 0;
    if (core_settled > 2) begin
      core_samples++;
      sample("tx_clk", tx_clk);
      sample("tx_valid", tx_valid);
      sample("tl_req_valid", tl_req_valid);
      sample("tl_verdict_valid", tl_verdict_valid);
      sample("tl_rsp_ready", tl_rsp_ready);
      sample("tl_link_up", tl_link_up);
      sample("scan_out", scan_out);
      if (tx_valid === 1'b1) sample("tx_lanes", tx_lanes);
      if (tl_req_valid === 1'b1) begin
        sample("tl_req_slot_valid", tl_req_slot_valid);
        sample("tl_req_seq", tl_req_seq);
        sample("tl_req_last", tl_req_last);
        for (int slot = 0; slot < 2; slot++) begin
          if (tl_req_slot_valid[slot] === 1'b1) begin
            sample($sformatf("tl_req_slot_kind[%0d]", slot), tl_req_slot_kind[slot]);
            sample($sformatf("tl_req_data slot %0d", slot), tl_req_data[128 * slot +: 128]);
          end
        end
      end
      if (tl_verdict_valid === 1'b1) begin
        sample("tl_verdict_good", tl_verdict_good);
        sample("tl_verdict_seq", tl_verdict_seq);
      end
    end
  end

  always @(negedge ahb_clock) begin
    ahb_settled = ahb_reset === 1'b0 ? ahb_settled + 1 : 0;
    if (ahb_settled > 2) begin
      ahb_samples++;
      sample("ahb_hreadyout", ahb_hreadyout);
      sample("ahb_hresp", ahb_hresp);
    end
  end

  final begin
    $display("xstate: %0d core and %0d hclk samples out of reset, %0d outputs unknown", core_samples, ahb_samples, unknown.size());
    foreach (unknown[name]) $display("xstate: %s unknown in %0d samples, first at %0.3f ns", name, unknown[name], first_unknown[name]);
  end
endmodule

bind cxl_llr_seq_controller xstate_exchange_start exchange_start ();

bind cxl_llr xstate_output_watch output_watch (
  .core_clock        (core_root_clock),
  .core_reset        (core_reset),
  .ahb_clock         (ahb_root_clock),
  .ahb_reset         (ahb_reset),
  .tx_clk            (tx_clk),
  .tx_valid          (tx_valid),
  .tx_lanes          ({tx_lane7, tx_lane6, tx_lane5, tx_lane4, tx_lane3, tx_lane2, tx_lane1, tx_lane0}),
  .tl_req_valid      (tl_req_valid),
  .tl_req_data       (tl_req_data),
  .tl_req_slot_valid (tl_req_slot_valid),
  .tl_req_slot_kind  (tl_req_slot_kind),
  .tl_req_seq        (tl_req_seq),
  .tl_req_last       (tl_req_last),
  .tl_verdict_valid  (tl_verdict_valid),
  .tl_verdict_good   (tl_verdict_good),
  .tl_verdict_seq    (tl_verdict_seq),
  .tl_rsp_ready      (tl_rsp_ready),
  .tl_link_up        (tl_link_up),
  .ahb_hreadyout     (ahb_hreadyout),
  .ahb_hresp         (ahb_hresp),
  .scan_out          (scan_out)
);
