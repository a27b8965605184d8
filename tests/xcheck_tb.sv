`timescale 1ns/1ps

// No control output of cxl_llr unknown after reset, in four states
module xcheck_tb;
  localparam realtime CORE_HALF = 0.44445ns;
  localparam realtime RX_HALF = 0.5ns;
  localparam realtime HCLK_HALF = 2.0ns;
  localparam realtime SCAN_HALF = 2.5ns;
  localparam realtime CORE_RESET = 12ns;
  localparam realtime HCLK_RESET = 12ns;
  localparam realtime RX_RESET = 4ns;
  localparam int SETTLE_CYCLES = 4;
  localparam realtime RUN_TIME = 1500ns;
  localparam logic [11:0] TX_CADENCE = 12'h02C;
  localparam logic [31:0] CADENCE_8_OF_9 = 32'h0908;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n;
  logic rx_rst_n;
  logic hresetn;

  logic tx_valid;
  logic tl_req_valid;
  logic tl_verdict_valid;
  logic tl_rsp_ready;
  logic tl_link_up;
  logic ahb_hsel = 1'b0;
  logic ahb_hwrite = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;

  always #CORE_HALF core_clk = ~core_clk;
  always #RX_HALF rx_clk = ~rx_clk;
  always #HCLK_HALF hclk = ~hclk;
  always #SCAN_HALF scan_clk = ~scan_clk;

  // Every input is held at a known value, with the lanes idle, the
  // transaction layer ready and the AHB bus idle but for the writes of
  // TX_CADENCE.
  cxl_llr dut (
    .rx_clk            (rx_clk),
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
    .tx_valid          (tx_valid),
    .tx_lane0          (),
    .tx_lane1          (),
    .tx_lane2          (),
    .tx_lane3          (),
    .tx_lane4          (),
    .tx_lane5          (),
    .tx_lane6          (),
    .tx_lane7          (),
    .tl_req_valid      (tl_req_valid),
    .tl_req_ready      (1'b1),
    .tl_req_data       (),
    .tl_req_slot_valid (),
    .tl_req_slot_kind  (),
    .tl_req_slot_index (),
    .tl_req_seq        (),
    .tl_req_last       (),
    .tl_verdict_valid  (tl_verdict_valid),
    .tl_verdict_good   (),
    .tl_verdict_seq    (),
    .tl_rsp_valid      (1'b0),
    .tl_rsp_ready      (tl_rsp_ready),
    .tl_rsp_data       ('0),
    .tl_rsp_slot_valid ('0),
    .tl_rsp_slot_kind  ('0),
    .tl_rsp_index      ('0),
    .tl_link_up        (tl_link_up),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (1'b1),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (3'd2),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (rx_rst_n),
    .scan_clk          (scan_clk),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          ()
  );

  // Checks

  logic core_armed = 1'b0;
  logic hclk_armed = 1'b0;
  int core_samples = 0;
  int hclk_samples = 0;
  int tx_beats = 0;
  int unknown [string];

  function automatic void sample(string name, logic value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        $display("xcheck: %s is %b at %t", name, value, $realtime);
      end
      unknown[name]++;
    end
  endfunction

  // Outputs launch on the rising edge, so they are sampled on the falling one.
  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      sample("tx_valid", tx_valid);
      sample("tl_req_valid", tl_req_valid);
      sample("tl_verdict_valid", tl_verdict_valid);
      sample("tl_rsp_ready", tl_rsp_ready);
      sample("tl_link_up", tl_link_up);
      tx_beats += tx_valid === 1'b1;
    end
  end

  always @(negedge hclk) begin
    if (hclk_armed) begin
      hclk_samples++;
      sample("ahb_hreadyout", ahb_hreadyout);
      sample("ahb_hresp", ahb_hresp);
    end
  end

  task automatic arm_core();
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    core_armed = 1'b1;
  endtask

  task automatic arm_hclk();
    repeat (SETTLE_CYCLES) @(posedge hclk);
    hclk_armed = 1'b1;
  endtask

  // One AHB write, ending OKAY
  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    int waited;
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_haddr = address;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 400);
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = value;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 400);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
      $fatal(1, "xcheck: write of %h to %h did not end OKAY", value, address);
    end
  endtask

  // Resets

  // The first reset starts from unknown state and holds each reset for its
  // minimum length. Each later one comes alone, and the outputs must stay
  // known through it. TX_CADENCE is written after the first reset and again
  // after hresetn, which clears it, so that the transmitter runs and tx_valid
  // is not held low by the stop.
  initial begin
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        #RX_RESET rx_rst_n = 1'b1;
      end
      begin
        #CORE_RESET core_rst_n = 1'b1;
        arm_core();
      end
      begin
        #HCLK_RESET hresetn = 1'b1;
        arm_hclk();
      end
    join
    reg_write(TX_CADENCE, CADENCE_8_OF_9);

    #RUN_TIME;
    rx_rst_n = 1'b0;
    #RX_RESET rx_rst_n = 1'b1;

    #RUN_TIME;
    hresetn = 1'b0;
    #HCLK_RESET hresetn = 1'b1;
    reg_write(TX_CADENCE, CADENCE_8_OF_9);

    #RUN_TIME;
    core_rst_n = 1'b0;
    #CORE_RESET core_rst_n = 1'b1;

    #RUN_TIME;
    if (!core_armed || !hclk_armed || core_samples == 0 || hclk_samples == 0) begin
      $fatal(1, "xcheck: outputs were never sampled");
    end
    $display("xcheck: %0d core_clk and %0d hclk samples after reset, %0d with tx_valid high", core_samples, hclk_samples, tx_beats);
    foreach (unknown[name]) begin
      $display("xcheck: %s unknown in %0d samples", name, unknown[name]);
    end
    if (unknown.size() > 0) begin
      $fatal(1, "xcheck: %0d control outputs were unknown after reset", unknown.size());
    end
    if (tx_beats == 0) begin
      $fatal(1, "xcheck: no beat left the block");
    end
    $display("xcheck: no control output unknown after reset");
    $finish;
  end
endmodule
