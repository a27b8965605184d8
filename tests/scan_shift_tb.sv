`timescale 1ns/1ps

// Scan shift through every chain of the stitched netlist
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int EXTRA_SHIFTS = 64;
  localparam int MAX_LENGTH = 4096;
  localparam int REPORTED_ERRORS = 4;

  logic scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int chain_length [CHAINS];
  int first_known [CHAINS];
  int errors [CHAINS];
  logic [CHAINS-1:0] shifted_in [MAX_LENGTH + EXTRA_SHIFTS + 1];

  // Every functional clock is held low, because scan_mode selects scan_clk
  // at each root, and the resets are held off.
  cxl_llr dut (
    .rx_clk            (1'b0),
    .rx_valid          (1'b0),
    .rx_lane0          ('0),
    .rx_lane1          ('0),
    .rx_lane2          ('0),
    .rx_lane3          ('0),
    .rx_lane4          ('0),
    .rx_lane5          ('0),
    .rx_lane6          ('0),
    .rx_lane7          ('0),
    .tx_clk            (),
    .tx_valid          (),
    .tx_lane0          (),
    .tx_lane1          (),
    .tx_lane2          (),
    .tx_lane3          (),
    .tx_lane4          (),
    .tx_lane5          (),
    .tx_lane6          (),
    .tx_lane7          (),
    .tl_req_valid      (),
    .tl_req_ready      (1'b0),
    .tl_req_data       (),
    .tl_req_slot_valid (),
    .tl_req_slot_kind  (),
    .tl_req_slot_index (),
    .tl_req_seq        (),
    .tl_req_last       (),
    .tl_verdict_valid  (),
    .tl_verdict_good   (),
    .tl_verdict_seq    (),
    .tl_rsp_valid      (1'b0),
    .tl_rsp_ready      (),
    .tl_rsp_data       ('0),
    .tl_rsp_slot_valid ('0),
    .tl_rsp_slot_kind  ('0),
    .tl_rsp_index      ('0),
    .tl_link_up        (),
    .hclk              (1'b0),
    .hresetn           (1'b1),
    .ahb_hsel          (1'b0),
    .ahb_hwrite        (1'b0),
    .ahb_hready        (1'b1),
    .ahb_haddr         ('0),
    .ahb_htrans        ('0),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        ('0),
    .ahb_hrdata        (),
    .ahb_hreadyout     (),
    .ahb_hresp         (),
    .core_clk          (1'b0),
    .core_rst_n        (1'b1),
    .rx_rst_n          (1'b1),
    .scan_clk          (scan_clk),
    .scan_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  always #2.5 scan_clk = ~scan_clk;

  // Every SDFH flop shifts through its QN, so a chain of odd length hands
  // out the complement of what went in.
  function automatic logic expected_bit(int chain, int shift);
    int length = chain_length[chain];
    return shifted_in[shift - length + 1][chain] ^ length[0];
  endfunction

  initial begin
    automatic int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), chain_length[chain])) begin
        $fatal(1, "scan_shift: no +chain_length_%0d", chain);
      end
      if (chain_length[chain] < 1 || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d length %0d is out of range", chain, chain_length[chain]);
      end
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      first_known[chain] = 0;
      errors[chain] = 0;
    end

    // The flops start unknown, so a chain's output turns known after exactly
    // as many shifts as the chain has flops, and must then follow scan_in.
    for (int shift = 1; shift <= longest + EXTRA_SHIFTS; shift++) begin
      scan_in = CHAINS'($urandom);
      shifted_in[shift] = scan_in;
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] == 0 && !$isunknown(scan_out[chain])) begin
          first_known[chain] = shift;
        end
        if (shift < chain_length[chain]) begin
          continue;
        end
        if (scan_out[chain] !== expected_bit(chain, shift)) begin
          if (errors[chain] < REPORTED_ERRORS) begin
            $display("scan_shift: chain %0d after shift %0d: scan_out %b, expected %b",
                     chain, shift, scan_out[chain], expected_bit(chain, shift));
          end
          errors[chain]++;
        end
      end
    end

    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int checked = longest + EXTRA_SHIFTS - chain_length[chain] + 1;
        automatic string verdict = "ok";
        if (first_known[chain] != chain_length[chain]) begin
          verdict = $sformatf("FAIL, known after %0d shifts", first_known[chain]);
        end else if (errors[chain] > 0) begin
          verdict = $sformatf("FAIL, %0d of %0d bits wrong", errors[chain], checked);
        end
        $display("scan_shift: chain %2d, %4d flops, %s output, %4d bits checked, %s",
                 chain, chain_length[chain], chain_length[chain][0] ? "inverted" : "true",
                 checked, verdict);
        failed += verdict != "ok";
      end
      if (failed > 0) begin
        $fatal(1, "scan_shift: %0d of %0d chains failed", failed, CHAINS);
      end
      $display("scan_shift: all %0d chains passed", CHAINS);
    end
    $finish;
  end
endmodule
