// Block, partner, transaction-layer model and register master of the directed
// benches, with their clocks, bring-up and common tasks

  // clocks and resets
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;

  // PHY
  logic rx_valid;
  lanes_t rx_lanes;
  logic tx_clk;
  logic tx_valid;
  lanes_t tx_lanes;

  // transaction layer
  logic tl_req_valid;
  logic tl_req_ready;
  logic [255:0] tl_req_data;
  logic [1:0] tl_req_slot_valid;
  logic [1:0] tl_req_slot_kind;
  logic [13:0] tl_req_slot_index;
  logic [7:0] tl_req_seq;
  logic tl_req_last;
  logic tl_verdict_valid;
  logic tl_verdict_good;
  logic [7:0] tl_verdict_seq;
  logic tl_rsp_valid;
  logic tl_rsp_ready;
  logic [255:0] tl_rsp_data;
  logic [1:0] tl_rsp_slot_valid;
  logic [1:0] tl_rsp_slot_kind;
  logic [6:0] tl_rsp_index;
  logic tl_link_up;

  // registers and test
  logic ahb_hsel;
  logic ahb_hwrite;
  logic ahb_hready;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cxl_llr dut (
    .rx_clk            (rx_clk),
    .rx_valid          (rx_valid),
    .rx_lane0          (rx_lanes[0]),
    .rx_lane1          (rx_lanes[1]),
    .rx_lane2          (rx_lanes[2]),
    .rx_lane3          (rx_lanes[3]),
    .rx_lane4          (rx_lanes[4]),
    .rx_lane5          (rx_lanes[5]),
    .rx_lane6          (rx_lanes[6]),
    .rx_lane7          (rx_lanes[7]),
    .tx_clk            (tx_clk),
    .tx_valid          (tx_valid),
    .tx_lane0          (tx_lanes[0]),
    .tx_lane1          (tx_lanes[1]),
    .tx_lane2          (tx_lanes[2]),
    .tx_lane3          (tx_lanes[3]),
    .tx_lane4          (tx_lanes[4]),
    .tx_lane5          (tx_lanes[5]),
    .tx_lane6          (tx_lanes[6]),
    .tx_lane7          (tx_lanes[7]),
    .tl_req_valid      (tl_req_valid),
    .tl_req_ready      (tl_req_ready),
    .tl_req_data       (tl_req_data),
    .tl_req_slot_valid (tl_req_slot_valid),
    .tl_req_slot_kind  (tl_req_slot_kind),
    .tl_req_slot_index (tl_req_slot_index),
    .tl_req_seq        (tl_req_seq),
    .tl_req_last       (tl_req_last),
    .tl_verdict_valid  (tl_verdict_valid),
    .tl_verdict_good   (tl_verdict_good),
    .tl_verdict_seq    (tl_verdict_seq),
    .tl_rsp_valid      (tl_rsp_valid),
    .tl_rsp_ready      (tl_rsp_ready),
    .tl_rsp_data       (tl_rsp_data),
    .tl_rsp_slot_valid (tl_rsp_slot_valid),
    .tl_rsp_slot_kind  (tl_rsp_slot_kind),
    .tl_rsp_index      (tl_rsp_index),
    .tl_link_up        (tl_link_up),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hready        (ahb_hready),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .rx_rst_n          (rx_rst_n),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  cxl_llr_partner partner (
    .rx_clk        (rx_clk),
    .core_clk      (core_clk),
    .core_in_reset (!core_rst_n),
    .block_link_up (tl_link_up),
    .rx_valid      (rx_valid),
    .rx_lanes      (rx_lanes),
    .tx_valid      (tx_valid),
    .tx_lanes      (tx_lanes)
  );

  cxl_llr_tl_model tl (
    .core_clk          (core_clk),
    .core_in_reset     (!core_rst_n),
    .tl_req_valid      (tl_req_valid),
    .tl_req_ready      (tl_req_ready),
    .tl_req_data       (tl_req_data),
    .tl_req_slot_valid (tl_req_slot_valid),
    .tl_req_slot_kind  (tl_req_slot_kind),
    .tl_req_slot_index (tl_req_slot_index),
    .tl_req_seq        (tl_req_seq),
    .tl_req_last       (tl_req_last),
    .tl_verdict_valid  (tl_verdict_valid),
    .tl_verdict_good   (tl_verdict_good),
    .tl_verdict_seq    (tl_verdict_seq),
    .tl_rsp_valid      (tl_rsp_valid),
    .tl_rsp_ready      (tl_rsp_ready),
    .tl_rsp_data       (tl_rsp_data),
    .tl_rsp_slot_valid (tl_rsp_slot_valid),
    .tl_rsp_slot_kind  (tl_rsp_slot_kind),
    .tl_rsp_index      (tl_rsp_index),
    .tl_link_up        (tl_link_up)
  );

  cxl_llr_ahb_master ahb (
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp)
  );

  link_reference model;
  real core_period = 0.8889;
  real watchdog_ns = 200000.0;
  int bench_errors = 0;

  function void error(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Every asynchronous input changes between clock edges, as in the locked bench.
  task automatic between_edges();
    @(negedge core_clk);
    #0.05;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] value);
    bit failed;
    ahb.transfer(1'b0, address, 3'd2, 32'd0, value, failed);
    if (failed) error($sformatf("read of %h ended with ERROR", address));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] value);
    logic [31:0] read_back;
    bit failed;
    int entry;
    entry = address == REG_TX_CADENCE ? partner.cadence_write_start(value) : -1;
    ahb.transfer(1'b1, address, 3'd2, value, read_back, failed);
    partner.cadence_write_end(entry, failed || ahb.aborted);
    if (failed) error($sformatf("write of %h ended with ERROR", address));
    else model.register_written(address, value);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) error($sformatf("%s: register %h reads %h, %h expected (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic wait_retry(int base, string what);
    int waited;
    for (waited = 0; waited < 600 && partner.retries_sent == base; waited++) cycles(1);
    if (waited >= 600) error({what, ": no retry request from the host"});
  endtask

  task automatic drain(string what);
    int waited;
    partner.request_budget = 0;
    for (waited = 0; waited < 8000; waited += 16) begin
      cycles(16);
      if (partner.pending_slots.size() == 0 && !partner.replaying && partner.oldest == partner.next_seq && !partner.discarding
          && model.outstanding() == 0 && tl.answers.size() == 0 && tl.out_slots.size() == 0 && !tl.offered
          && model.slots_owed() == 0 && partner.expected == partner.highest_next) break;
    end
    if (waited >= 8000) error({what, ": traffic did not drain"});
    cycles(64);
  endtask

  // clocks, resets and the link brought up to RUN
  task automatic bring_up();
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
    model = new();
    partner.model = model;
    partner.period_ps = int'(core_period * 1000.0);
    partner.first_exchange(8'h5B);
    tl.model = model;
    fork
      forever begin
        #(core_period / 2.0);
        core_clk = !core_clk;
      end
      forever begin
        #0.5;
        rx_clk = !rx_clk;
      end
      begin
        #1.3;
        forever begin
          #2.0;
          hclk = !hclk;
        end
      end
      begin
        #(watchdog_ns);
        error("watchdog");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    partner.send_enable = 1;
    #30.0;
    between_edges();
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    #20.0;
    between_edges();
    core_rst_n = 1'b1;
    repeat (2) @(posedge hclk);
    reg_write(REG_TX_CADENCE, {16'd0, model.phy_cadence(partner.period_ps)});
    partner.reset_grace = 2;
    tl.reset_grace = 2;
    for (int waited = 0; waited < 3000 && !(tl_link_up === 1'b1 && partner.in_run); waited++) cycles(1);
    if (!(tl_link_up === 1'b1 && partner.in_run)) error("link did not come up");
    expect_reg(REG_STATUS, 32'h5, 32'hFFFF_FFFF, "status in RUN");
  endtask
