// Self-checking top-level testbench of cxl_llr
module cxl_llr_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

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
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.8889;
  int core_high_ps;
  int core_low_ps;
  longint core_cycle = 0;
  int bench_errors = 0;
  bit finished = 0;

  // counter bases at the last core reset or clear
  int base_retry_flits = 0;
  int base_retries_sent_good = 0;
  int base_retries_with_replay = 0;
  int base_damaged_at_pins = 0;
  logic [11:0] stored_addresses[5] = '{REG_ID, REG_RETRY_TIMEOUT, REG_RETRY_LIMIT, REG_EB_THRESHOLD, REG_TX_CADENCE};

  // TX_CADENCE of the grade that the core period gives
  logic [15:0] grade_cadence;

  // first rising edges and periods of the clocks, in ps
  longint core_start_ps;
  longint rx_start_ps;
  longint hclk_start_ps;
  longint core_period_ps;
  localparam longint RX_PERIOD_PS = 1000;
  localparam longint HCLK_PERIOD_PS = 4000;
  localparam longint EDGE_MARGIN_PS = 60;

  function void error(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function int total_errors();
    return bench_errors + model.errors + partner.errors + tl.errors + ahb.errors;
  endfunction

  // Every random choice comes from the seeded generator, the clock phases included.
  initial begin
    realtime core_start;
    realtime rx_start;
    realtime hclk_start;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.8889;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($urandom(seed));
    core_high_ps = int'(core_period * 500.0);
    core_low_ps = int'(core_period * 1000.0) - core_high_ps;
    core_start_ps = $urandom_range(900, 100);
    rx_start_ps = $urandom_range(950, 50);
    hclk_start_ps = $urandom_range(3950, 50);
    core_period_ps = core_high_ps + core_low_ps;
    core_start = 0.001 * core_start_ps;
    rx_start = 0.001 * rx_start_ps;
    hclk_start = 0.001 * hclk_start_ps;
    model = new();
    grade_cadence = model.phy_cadence(int'(core_period_ps));
    $display("bench: core period %0d ps, TX_CADENCE %h (%0d of %0d)", core_period_ps, grade_cadence, grade_cadence[7:0], grade_cadence[15:8]);
    partner.debug = $test$plusargs("debug");
    tl.debug = $test$plusargs("debug");
    partner.model = model;
    partner.period_ps = int'(core_period_ps);
    partner.first_exchange(8'($urandom()));
    tl.model = model;
    fork
      begin
        #(core_start);
        forever begin
          core_clk = 1'b1;
          #(0.001 * core_high_ps);
          core_clk = 1'b0;
          #(0.001 * core_low_ps);
        end
      end
      begin
        #(rx_start);
        forever begin
          rx_clk = 1'b1;
          #0.5;
          rx_clk = 1'b0;
          #0.5;
        end
      end
      begin
        #(hclk_start);
        forever begin
          hclk = 1'b1;
          #2.0;
          hclk = 1'b0;
          #2.0;
        end
      end
      run_test();
      watchdog();
    join_none
  end

  always @(posedge core_clk) core_cycle++;

  // hresetn clears TX_CADENCE, and the transmitter stops at the end of its window
  always @(negedge hresetn) begin
    if (model != null) model.ahb_reset();
    partner.cadence_cleared();
  end

  function automatic longint edge_distance(longint time_ps, longint start_ps, longint period_ps);
    longint offset;
    if (time_ps < start_ps) return start_ps - time_ps;
    offset = (time_ps - start_ps) % period_ps;
    return offset < period_ps - offset ? offset : period_ps - offset;
  endfunction

  // Every asynchronous input the bench drives changes at least EDGE_MARGIN_PS away from the
  // rising edges of all three clocks, because each reset reaches more than one domain. A
  // change in the time step of an edge would leave the order to the simulator.
  task automatic clear_of_edges();
    longint now_ps;
    longint later_ps;
    now_ps = longint'($realtime * 1000.0);
    later_ps = now_ps;
    while (edge_distance(later_ps, core_start_ps, core_period_ps) < EDGE_MARGIN_PS || edge_distance(later_ps, rx_start_ps, RX_PERIOD_PS) < EDGE_MARGIN_PS
           || edge_distance(later_ps, hclk_start_ps, HCLK_PERIOD_PS) < EDGE_MARGIN_PS)
      later_ps++;
    if (later_ps > now_ps) #(0.001 * (later_ps - now_ps));
  endtask

  task automatic set_core_reset(logic value);
    clear_of_edges();
    core_rst_n = value;
  endtask

  task automatic set_rx_reset(logic value);
    clear_of_edges();
    rx_rst_n = value;
  endtask

  task automatic set_ahb_reset(logic value);
    clear_of_edges();
    hresetn = value;
  endtask

  // A random point in the first half of an hclk cycle, clear of every edge, so that an access
  // started there has its address phase sampled at the next rising edge of hclk.
  task automatic early_in_hclk_cycle();
    @(posedge hclk);
    #(0.001 * $urandom_range(1400, 200));
    clear_of_edges();
  endtask

  // stream position at which both sides of the elastic buffer leave reset
  longint rx_start_byte = 0;

  always @(posedge core_rst_n or posedge rx_rst_n) if (core_rst_n && rx_rst_n) rx_start_byte = partner.bytes_popped;

  // cycles of the verdicts at the port
  longint verdict_cycles[$];

  always @(negedge core_clk) if (tl_verdict_valid === 1'b1) verdict_cycles.push_back(core_cycle);

  // damaged flits at the pins, for STATUS[11]
  int damaged_reported = 0;
  bit streaming = 0;

  always @(posedge core_clk) begin
    if (partner.damaged_at_pins != damaged_reported) model.flit_failed();
    damaged_reported = partner.damaged_at_pins;
  end

  // tx_clk is core_clk inverted, and its delay is well under a quarter period
  always @(core_clk) begin
    #(0.00025 * core_high_ps);
    if (tx_clk !== !core_clk) error("tx_clk is not the inverse of core_clk");
  end

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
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

  task automatic write_grade_cadence();
    reg_write(REG_TX_CADENCE, {16'd0, grade_cadence});
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) error($sformatf("%s: register %h reads %h, %h expected (mask %h)", what, address, value, expected, mask));
  endtask

  task automatic expect_crc_error(string what);
    expect_reg(REG_STATUS, model.status_crc_error(), 32'h800, {what, ": crc_error"});
  endtask

  task automatic expect_error(bit write, logic [11:0] address, logic [2:0] size, string what);
    logic [31:0] value;
    bit failed;
    ahb.transfer(write, address, size, 32'hFFFF_FFFF, value, failed);
    if (!failed) error($sformatf("%s: access to %h size %0d ended OKAY, ERROR expected", what, address, size));
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (!(tl_link_up === 1'b1 && partner.in_run) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) error("link did not come up");
  endtask

  // Stop new requests and wait until every request is answered and acknowledged.
  task automatic quiesce(int limit);
    int waited;
    partner.request_budget = 0;
    partner.hole_percent = 0;
    tl.ready_low_cycles = 0;
    tl.ready_percent = 100;
    tl.hold_answers = 0;
    waited = 0;
    while (waited < limit) begin
      cycles(16);
      waited += 16;
      if (partner.pending_slots.size() == 0 && !partner.replaying && partner.oldest == partner.next_seq && !partner.discarding
          && model.outstanding() == 0 && tl.answers.size() == 0 && tl.out_slots.size() == 0 && !tl.offered
          && model.slots_owed() == 0 && model.expected_verdict == partner.next_seq && tl.groups.size() == 0) break;
    end
    if (tl.groups.size() != 0) error($sformatf("request beats of flit %0d never got a verdict", tl.groups[0].seq));
    if (waited >= limit)
      error($sformatf("traffic did not drain: %0d outstanding, %0d answers, %0d slots, host %0d of %0d acknowledged, verdicts up to %0d",
                      model.outstanding(), tl.answers.size(), model.slots_owed(), partner.oldest, partner.next_seq, model.expected_verdict));
    cycles(64);
  endtask

  // Live state on a quiet link, and the counters against what the bench saw.
  // Flits that follow a failure can break the line rule against the restored line state, so
  // they may add to CRC_ERRORS. With failures only outside lines the count is exact.
  task automatic check_quiet_state(string what, bit exact_counters, bit exact_crc = 1);
    logic [31:0] value;
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, {what, ": tracker count"});
    expect_reg(REG_STATUS, 32'h5, 32'h707, {what, ": status"});
    if (exact_counters && exact_crc || model.crc_error_seen) expect_crc_error(what);
    expect_reg(REG_SEQ_STATE, {8'd0, partner.expected, partner.expected, partner.next_seq}, 32'hFFFF_FFFF, {what, ": sequence state"});
    if (!exact_counters) return;
    expect_reg(REG_RETRIES_SENT, partner.retry_flits_seen - base_retry_flits, 32'hFFFF_FFFF, {what, ": retries sent"});

    // A retry request that names the next transmit number has nothing to replay, and whether
    // it counts as a replay started is left open, so those may count or not.
    reg_read(REG_REPLAYS, value);
    if (value < partner.retries_with_replay - base_retries_with_replay || value > partner.retries_sent_good - base_retries_sent_good)
      error($sformatf("%s: REPLAYS reads %0d, %0d to %0d expected", what, value, partner.retries_with_replay - base_retries_with_replay,
                      partner.retries_sent_good - base_retries_sent_good));
    reg_read(REG_CRC_ERRORS, value);
    if (exact_crc ? value != partner.damaged_at_pins - base_damaged_at_pins : value < partner.damaged_at_pins - base_damaged_at_pins)
      error($sformatf("%s: CRC_ERRORS reads %0d, %0d damaged flits sent", what, value, partner.damaged_at_pins - base_damaged_at_pins));
  endtask

  task automatic clear_counters();
    reg_write(REG_RETRIES_SENT, 32'h0);
    reg_write(REG_REPLAYS, 32'h0);
    reg_write(REG_CRC_ERRORS, 32'h0);
    base_retry_flits = partner.retry_flits_seen;
    base_retries_sent_good = partner.retries_sent_good;
    base_retries_with_replay = partner.retries_with_replay;
    base_damaged_at_pins = partner.damaged_at_pins;
  endtask

  // We release hresetn and then core_rst_n, each at a random phase and rx_rst_n anywhere
  // among them, write TX_CADENCE as soon as the bridge serves the core domain, and only then
  // start traffic.
  task automatic power_on();
    realtime ahb_release;
    realtime core_release;
    partner.send_enable = 1;
    #(20.0 + 0.001 * $urandom_range(8000));
    ahb_release = 0.001 * $urandom_range(6000);
    core_release = ahb_release + 0.001 * $urandom_range(6000);
    fork
      begin
        #(0.001 * $urandom_range(12000));
        set_rx_reset(1'b1);
      end
      begin
        #(ahb_release);
        set_ahb_reset(1'b1);
        #(core_release - ahb_release);
        set_core_reset(1'b1);
        repeat (2) @(posedge hclk);
        write_grade_cadence();
      end
    join
    cycles(8);

    // The outputs are registers, so they clear at the first edge in reset. A reset that falls
    // on an edge may miss that one, so two edges are allowed.
    partner.reset_grace = 2;
    tl.reset_grace = 2;
    wait_link_up(3000);
  endtask

  task automatic send_requests(int count);
    partner.request_budget = count;
    for (int waited = 0; waited < 20000 && (partner.request_budget != 0 || partner.pending_slots.size() != 0); waited++) cycles(1);
  endtask

  task automatic traffic(int read_percent);
    partner.all_reads = 0;
    partner.read_percent = read_percent;
    partner.request_budget = -1;
  endtask

  task automatic finish();
    int errors;
    if (finished) return;
    finished = 1;
    errors = total_errors();
    $display("bench: test %s seed %0d ended at %0.1f ns, %0d core cycles, %0d errors", test_name, seed, $realtime, core_cycle, errors);
    $display("bench: host sent %0d protocol flits, block accepted %0d (%0d bad verdicts), block sent %0d, retries %0d from the block, %0d from the host, %0d stale acks",
             partner.protocol_sent, tl.good_count, tl.bad_count, partner.first_sends, partner.retry_flits_seen, partner.retries_sent, partner.stale_acks);
    $display("bench: %0d reads and %0d writes committed, %0d MemData and %0d Cmp received, %0d response slots matched, %0d reads live",
             model.reads_accepted, model.writes_committed, model.memdata_received, model.cmp_received, model.slots_matched, model.reads_live());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog();
    realtime limit;
    limit = 40000.0;
    #(limit);
    error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit));
    finish();
  endtask

  // Our CRC against the values in the specification, and the design's package against ours
  function void check_crc();
    flit_t flit;
    logic [1:0] formats[3];
    slot_t slots[3];
    if (flit_crc('0) !== 16'hC942) error("CRC of 66 zero bytes");
    if (control_flit(KIND_IDLE, 8'd0, 8'd0, 1'b0)[543:528] !== 16'hBA8F) error("CRC of idle 0, 0");
    if (control_flit(KIND_IDLE, 8'd5, 8'h21, 1'b0)[543:528] !== 16'hDCC0) error("CRC of idle 5, 21");
    if (control_flit(KIND_RETRY, 8'd0, 8'h21, 1'b0)[543:528] !== 16'h4258) error("CRC of retry 21");
    if (control_flit(KIND_INIT, 8'd0, 8'd0, 1'b1)[543:528] !== 16'h72A0) error("CRC of init with flag");
    formats = '{FORMAT_HEADER, FORMAT_DATA, FORMAT_DATA};
    slots = '{128'h0123456789ABCDEF_FEDCBA9876543210, '1, 128'h55};
    flit = seal(set_ack(protocol_flit(8'd7, formats, slots), 8'd3));
    if (flit !== 544'h133d00000000000000000000000000000055ffffffffffffffffffffffffffffffff_0123456789abcdeffedcba987654321000000000000000000000000029000307a5c3)
      error($sformatf("protocol flit example is %h", flit));
    for (int round = 0; round < 20; round++) begin
      for (int word = 0; word < 17; word++) flit[32 * word +: 32] = $urandom();
      if (cxl_llr_pkg::crc_flit(flit[527:0]) !== flit_crc(flit)) error("the design's CRC function differs from the bench's");
    end
    if (cxl_llr_pkg::ID_PROTOCOL !== PROTOCOL_ID || cxl_llr_pkg::ID_CONTROL !== CONTROL_ID || cxl_llr_pkg::KIND_RETRY !== KIND_RETRY
        || cxl_llr_pkg::KIND_INIT !== KIND_INIT || cxl_llr_pkg::OPCODE_MEM_RD !== OPCODE_MEM_RD || cxl_llr_pkg::OPCODE_MEM_WR !== OPCODE_MEM_WR
        || cxl_llr_pkg::OPCODE_MEM_DATA !== OPCODE_MEM_DATA || cxl_llr_pkg::OPCODE_CMP !== OPCODE_CMP || cxl_llr_pkg::FORMAT_DATA !== FORMAT_DATA)
      error("the design's package disagrees with the specification");
  endfunction

  task automatic run_test();
    check_crc();
    cycles(2);
    case (test_name)
      "workload": test_workload();
      "crc": test_crc();
      "backpressure": test_backpressure();
      "allread": test_allread();
      "duplicates": test_duplicates();
      "registers": test_registers();
      "resets": test_resets();
      "init": test_init();
      "overflow": test_overflow();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish();
  endtask

  task automatic wait_retry_from_block(int base, int limit, string what);
    int waited;
    waited = 0;
    while (partner.retry_flits_seen <= base && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit) error($sformatf("%s: no retry request from the block", what));
  endtask

  // Both directions at line rate, half reads and half writes, answers after 100 ns.
  task automatic test_workload();
    int window;
    tl.latency_min = 113;
    tl.latency_max = 113;
    tl.credit_percent = 2;
    partner.other_percent = 2;
    power_on();
    traffic(50);
    cycles(1500);
    window = 8000;
    partner.window_start = partner.core_cycle;
    partner.window_end = partner.core_cycle + window;
    tl.window_start = tl.core_cycle;
    tl.window_end = tl.core_cycle + window;
    cycles(window);
    quiesce(4000);
    $display("FIGURE rx_flits_per_kcycle %0.1f", 1000.0 * tl.window_good / window);
    $display("FIGURE tx_flits_per_kcycle %0.1f", 1000.0 * partner.window_first_sends / window);
    if (partner.ack_latency_count > 0) begin
      $display("FIGURE ack_latency_cycles %0.1f", real'(partner.ack_latency_sum) / partner.ack_latency_count);
      $display("bench: acknowledge latency at most %0d core cycles over %0d flits", partner.ack_latency_max, partner.ack_latency_count);
    end else error("no acknowledge latency measured");
    if (partner.retry_flits_seen != 0 || partner.retries_sent != 0 || tl.bad_count != 0)
      error($sformatf("workload: %0d retries from the block, %0d from the host, %0d bad verdicts", partner.retry_flits_seen, partner.retries_sent, tl.bad_count));
    check_quiet_state("workload", 1);
  endtask

  // Failures of every flit kind in both directions, retry latency, replays across the wraps of
  // the replay buffer (64) and of the numbers (256), and replays that start late or restart.
  task automatic test_crc();
    bit [255:0] phases;
    int phases_met;
    int window;
    int phase;
    int base;
    int latency;
    int latency_max;
    int pins_to_judged;
    int first;
    int repeats;
    logic [7:0] damaged_seq;
    longint failure_cycle;
    tl.latency_min = 20;
    tl.latency_max = 200;
    tl.gap_percent = 10;
    tl.credit_percent = 5;
    tl.single_slot_percent = 10;
    partner.host_retry_timeout = 150;
    partner.replay_idle_percent = 30;
    power_on();
    expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "RETRY_LIMIT after power-on");
    expect_reg(REG_STATUS, 32'h5, 32'hFFFF_FFFF, "status after the init exchange");
    reg_write(REG_RETRY_TIMEOUT, 32'd64);
    clear_counters();

    // Lone protocol flits with a damaged payload on a quiet link. Each is presented, so its bad
    // verdict at the port marks the failure: the verdict is judged three cycles before it
    // reaches the port (cycle 4 against cycle 7 of the receive pipeline).
    partner.all_reads = 1;
    latency_max = 0;
    pins_to_judged = 0;
    for (int round = 0; round < 6; round++) begin
      cycles($urandom_range(40, 20));
      base = partner.retry_flits_seen;
      partner.inject_damage = DAMAGE_PAYLOAD;
      partner.inject_count[FLIT_PROTOCOL] = 1;
      damaged_seq = partner.next_seq;
      partner.request_budget = 1;
      wait_retry_from_block(base, 400, "damaged protocol flit");
      cycles(150);
      failure_cycle = partner.retry_failure_cycle[$];
      if (tl.debug) $display("DEBUG damaged %0d pins %0d retry %0d", damaged_seq, failure_cycle, partner.retry_latency_pins[$]);
      if (tl.bad_verdict_cycle[damaged_seq] <= failure_cycle) begin
        error($sformatf("damaged flit %0d got no bad verdict", damaged_seq));
        continue;
      end
      latency = int'(failure_cycle + partner.retry_latency_pins[$] - (tl.bad_verdict_cycle[damaged_seq] - 3));
      if (int'(tl.bad_verdict_cycle[damaged_seq] - 3 - failure_cycle) > pins_to_judged) pins_to_judged = int'(tl.bad_verdict_cycle[damaged_seq] - 3 - failure_cycle);
      if (latency > latency_max) latency_max = latency;
      if (latency > 8) error($sformatf("retry request %0d cycles after the verdict of flit %0d", latency, damaged_seq));
    end
    $display("bench: pins to judged verdict %0d core cycles", pins_to_judged);

    // Damaged idle flits on a quiet link, until the failures have met every phase of the
    // N-cycle transmit pattern. The reference point of each failure is the first core_clk
    // edge at which the damaged flit's last beat is in the lane capture registers, plus the
    // pins-to-judged delay measured above. At 0.8 ns four rx edges fall in every five core
    // cycles at fixed places, so a failure can meet only four phases of a fixed 4 of 5
    // pattern. After a round that met no new phase we therefore run M of N + 1 for a while,
    // which moves the pattern against the clocks.
    phases = '0;
    phases_met = 0;
    window = partner.pattern_window;
    if (window != int'(grade_cadence[15:8]) || partner.pattern_start_cycle < 0)
      error($sformatf("transmit pattern of %0d cycles, %0d written", window, grade_cadence[15:8]));
    for (int round = 0; round < 60 && phases_met < window; round++) begin
      cycles($urandom_range(40, 20));
      base = partner.retry_flits_seen;
      partner.inject_damage = damage_t'(round % 4);
      partner.inject_count[FLIT_IDLE] = 1;
      wait_retry_from_block(base, 400, "damaged idle flit");
      cycles(30);
      failure_cycle = partner.retry_failure_cycle[$] + pins_to_judged;
      phase = int'(((failure_cycle - partner.pattern_start_cycle) % window + window) % window);
      latency = int'(partner.retry_latency_pins[$]) - pins_to_judged;
      if (latency > latency_max) latency_max = latency;
      if (latency > 8) error($sformatf("retry request %0d cycles after a damaged idle was judged", latency));
      if (!phases[phase]) phases_met++;
      else begin
        reg_write(REG_TX_CADENCE, {16'd0, grade_cadence[15:8] + 8'd1, grade_cadence[7:0]});
        cycles($urandom_range(3 * window, 1));
        write_grade_cadence();
      end
      phases[phase] = 1'b1;
    end
    if (phases_met < window) error($sformatf("failures met only %0d of the %0d phases of the transmit pattern", phases_met, window));
    expect_reg(REG_CRC_ERRORS, partner.damaged_at_pins - base_damaged_at_pins, 32'hFFFF_FFFF, "CRC_ERRORS on a quiet link");
    $display("bench: verdict to retry request at most %0d core cycles, %0d of %0d at %0d ps", latency_max, grade_cadence[7:0], window, core_period_ps);
    $display("FIGURE retry_latency_cycles %0d", latency_max);

    // crc_error from a bad CRC field, a flipped header or payload bit, and a malformed flit
    // with a good CRC
    for (int round = 0; round < 8; round++) begin
      partner.inject_damage = damage_t'(round % 4);
      reg_write(REG_STATUS, 32'h800);
      expect_crc_error($sformatf("before damage %s", partner.inject_damage.name()));
      base = partner.retry_flits_seen;
      partner.inject_count[FLIT_IDLE] = 1;
      wait_retry_from_block(base, 400, "damaged idle flit");
      cycles(30);
      expect_crc_error($sformatf("after damage %s", partner.inject_damage.name()));
    end

    // Writes of 1 to STATUS[11] while every other idle arrives damaged, so that the receiver
    // stays aligned. Each read between the writes comes after more bad flits, so it must find
    // the bit set again, and the count must hold every damaged flit whatever the writes met.
    clear_counters();
    partner.inject_damage = DAMAGE_CRC;
    streaming = 1;
    fork
      begin
        longint damaged_end;
        damaged_end = -68;
        while (streaming) begin
          if (partner.inject_count[FLIT_IDLE] == 0 && partner.bytes_pushed >= damaged_end + 68) begin
            partner.inject_count[FLIT_IDLE] = 1;
            while (partner.inject_count[FLIT_IDLE] != 0) cycles(1);
            damaged_end = partner.bytes_pushed;
          end
          cycles(1);
        end
      end
    join_none
    while (partner.damaged_at_pins == base_damaged_at_pins) cycles(1);
    for (int round = 0; round < 12; round++) begin
      reg_write(REG_STATUS, 32'h800);
      expect_reg(REG_STATUS, 32'h804, 32'h804, "crc_error while damaged flits stream");
    end
    streaming = 0;
    while (partner.inject_count[FLIT_IDLE] != 0) cycles(1);
    cycles(100);
    expect_crc_error("after the stream of damaged flits");
    expect_reg(REG_CRC_ERRORS, partner.damaged_at_pins - base_damaged_at_pins, 32'hFFFF_FFFF, "CRC_ERRORS after the stream");
    reg_write(REG_STATUS, 32'h900);
    expect_reg(REG_STATUS, 32'h005, 32'hFFFF_FFFF, "after the stream, both sticky bits cleared");

    // our retry requests damaged on the way: the block retries, and our timer repeats ours
    for (int round = 0; round < 3; round++) begin
      cycles($urandom_range(40, 20));
      base = partner.retry_flits_seen;
      partner.inject_damage = damage_t'(round);
      partner.inject_count[FLIT_RETRY] = 1;
      partner.receive_inject[FLIT_IDLE] = 1;
      wait_retry_from_block(base, 400, "damaged retry request");
      cycles(400);
      if (partner.discarding) error("host still discarding after a damaged retry request");
    end

    // protocol flits with every kind of damage under traffic
    traffic(50);
    for (int round = 0; round < 15; round++) begin
      partner.inject_damage = damage_t'(round % 5);
      partner.inject_count[FLIT_PROTOCOL] = 1;
      cycles($urandom_range(250, 150));
    end

    // block flits judged bad by the host
    for (int round = 0; round < 6; round++) begin
      cycles($urandom_range(300, 100));
      partner.receive_inject[FLIT_PROTOCOL] = 1;
    end
    partner.request_budget = 0;
    cycles(300);
    for (int round = 0; round < 3; round++) begin
      cycles($urandom_range(60, 20));
      partner.receive_inject[FLIT_IDLE] = 1;
    end
    partner.all_reads = 1;
    for (int round = 0; round < 2; round++) begin
      cycles($urandom_range(60, 20));
      base = partner.retry_flits_seen;
      partner.inject_damage = DAMAGE_CRC;
      partner.receive_inject[FLIT_RETRY] = 1;
      partner.inject_count[FLIT_PROTOCOL] = 1;
      partner.request_budget = 1;
      wait_retry_from_block(base, 400, "block retry lost");
      wait_retry_from_block(base + 1, 400, "block retry repeated");
      cycles(100);
    end
    partner.all_reads = 0;

    // init flits damaged both ways while the host restarts the link
    cycles(100);
    partner.inject_damage = DAMAGE_HEADER;
    partner.inject_count[FLIT_INIT] = 2;
    partner.receive_inject[FLIT_INIT] = 1;
    partner.restart_request = 1;
    cycles(20);
    wait_link_up(3000);

    // replays across entry 63 to 0 and number 255 to 0, both ways
    partner.inject_damage = DAMAGE_PAYLOAD;
    partner.inject_min_seq = 60;
    partner.inject_count[FLIT_PROTOCOL] = 1;
    partner.receive_inject_seq = 62;
    partner.receive_inject[FLIT_PROTOCOL] = 1;
    traffic(50);
    while (partner.protocol_sent < 200) cycles(50);
    partner.inject_min_seq = 250;
    partner.inject_count[FLIT_PROTOCOL] = 1;
    partner.receive_inject_seq = 253;
    partner.receive_inject[FLIT_PROTOCOL] = 1;
    cycles(1200);
    if (partner.inject_count[FLIT_PROTOCOL] != 0 || partner.receive_inject[FLIT_PROTOCOL] != 0) error("wrap failures were not placed");
    partner.inject_min_seq = -1;
    partner.receive_inject_seq = -1;

    // Our replay starts late, so the block's retry timer repeats its request while the replay
    // is on its way. The repeat restarts our replay behind flits that the block has already
    // accepted, with idles between them that it must ignore. Every further request from the
    // block must therefore be a timer repeat, 64 cycles or more after the one before. A repeat
    // may carry a newer ack than the first, when the timer expires as the replay arrives.
    for (int delay = 30; delay <= 60; delay += 10) begin
      cycles($urandom_range(200, 100));
      first = partner.retry_acks.size();
      partner.replay_delay = delay;
      partner.inject_damage = DAMAGE_PAYLOAD;
      partner.inject_count[FLIT_PROTOCOL] = 1;
      cycles(500);
      if (partner.retry_acks.size() == first) error($sformatf("no retry request with our replay %0d cycles late", delay));
      if (partner.retry_acks.size() > first + 1) repeats++;
      for (int index = first + 1; index < partner.retry_acks.size(); index++)
        if (partner.retry_cycles[index] - partner.retry_cycles[index - 1] < 64)
          error($sformatf("needless retry request for %0d, %0d cycles after one for %0d, our replay %0d cycles late", partner.retry_acks[index],
                          partner.retry_cycles[index] - partner.retry_cycles[index - 1], partner.retry_acks[index - 1], delay));
    end
    partner.replay_delay = 0;
    $display("bench: %0d of 4 late replays met a repeated retry request", repeats);

    // A second retry request from us restarts the block's replay. The first replayed flit is
    // accepted and the replayed copy of the next one is damaged.
    for (int round = 0; round < 3; round++) begin
      cycles($urandom_range(200, 100));
      base = partner.retries_sent;
      partner.receive_inject[FLIT_PROTOCOL] = 1;
      for (int waited = 0; waited < 400 && partner.retries_sent == base; waited++) cycles(1);
      partner.receive_inject_replay = 1;
      partner.receive_inject_seq = partner.expected + 8'd1;
      partner.receive_inject[FLIT_PROTOCOL] = 1;
      cycles(300);
      if (partner.receive_inject[FLIT_PROTOCOL] != 0) error("no replayed flit was damaged");
      else if (partner.retries_sent != base + 2) error($sformatf("%0d retry requests from us for two failures", partner.retries_sent - base));
      partner.receive_inject[FLIT_PROTOCOL] = 0;
      partner.receive_inject_replay = 0;
      partner.receive_inject_seq = -1;
    end

    quiesce(4000);
    check_quiet_state("crc", 1, 0);

    // Link error at the reset value of RETRY_LIMIT, which this test never writes. The host
    // ignores the block's request, and the bit rises with the fourth repeat, not before.
    if (model.retry_limit != 4'd4) error("RETRY_LIMIT was written before the reset-limit check");
    expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "RETRY_LIMIT before the reset-limit check");
    partner.ignore_retry = 1;
    partner.all_reads = 1;
    partner.retry_gaps.delete();
    base = partner.retry_flits_seen;
    partner.inject_damage = DAMAGE_PAYLOAD;
    partner.inject_count[FLIT_PROTOCOL] = 1;
    partner.request_budget = 1;
    wait_retry_from_block(base, 400, "reset limit");
    for (int repeat_count = 1; repeat_count <= 4; repeat_count++) begin
      wait_retry_from_block(base + repeat_count, 400, $sformatf("reset limit, repeat %0d", repeat_count));
      cycles(8);
      expect_reg(REG_STATUS, repeat_count == 4 ? 32'h102 : 32'h002, 32'h102, $sformatf("reset limit, %0d repeats", repeat_count));
    end
    partner.ignore_retry = 0;
    cycles(300);
    expect_reg(REG_STATUS, 32'h105, 32'h107, "link error at the reset limit after recovery");
    reg_write(REG_STATUS, 32'h100);
    expect_reg(REG_STATUS, 32'h005, 32'h707, "link error at the reset limit cleared");
    quiesce(3000);
  endtask

  // Random tl_req_ready: short stalls cost nothing, long ones refuse flits, failures meet
  // reads still queued behind a low ready, and empty flits queue their verdicts behind a stall.
  task automatic test_backpressure();
    int base;
    int verdicts;
    tl.latency_min = 30;
    tl.latency_max = 150;
    tl.gap_percent = 20;
    tl.single_slot_percent = 20;
    tl.slot_b_only_percent = 10;
    tl.credit_percent = 5;
    partner.slot_hole_percent = 15;
    power_on();
    clear_counters();
    base = partner.retry_flits_seen;
    traffic(50);
    for (int round = 0; round < 12; round++) begin
      cycles(200);
      tl.ready_low_cycles = 16;
    end
    partner.hole_percent = 20;
    partner.flit_slot_limit = 2;
    partner.empty_flit_percent = 5;
    tl.ready_percent = 80;
    cycles(2000);
    partner.flit_slot_limit = 3;
    if (partner.retry_flits_seen != base) error($sformatf("%0d retries below the fill threshold", partner.retry_flits_seen - base));

    partner.hole_percent = 0;
    tl.ready_percent = 100;
    tl.ready_low_cycles = 400;
    cycles(1200);
    if (partner.retry_flits_seen == base) error("no refusal while tl_req_ready stayed low");

    // Below the threshold the damaged flit is presented, and its reads often wait behind a
    // low ready when the verdict comes.
    partner.inject_damage = DAMAGE_PAYLOAD;
    partner.inject_with_read = 1;
    partner.hole_percent = 30;
    tl.ready_percent = 70;
    for (int round = 0; round < 10; round++) begin
      partner.inject_count[FLIT_PROTOCOL] = 1;
      cycles($urandom_range(250, 120));
    end
    partner.hole_percent = 0;
    tl.ready_percent = 40;
    for (int round = 0; round < 8; round++) begin
      partner.inject_count[FLIT_PROTOCOL] = 1;
      cycles($urandom_range(300, 150));
      if ($urandom_range(1) == 1) tl.ready_low_cycles = 60;
    end
    partner.inject_with_read = 0;

    // Empty protocol flits behind a request beat that cannot leave. No verdict may pass that
    // beat, so the port holds the verdicts of the flits presented behind it, the rest back up
    // and are refused, and every flit still gets one verdict in order.
    tl.ready_percent = 100;
    partner.all_reads = 0;
    partner.request_budget = 0;
    cycles(200);
    tl.ready_low_cycles = 700;
    partner.request_budget = 1;
    for (int waited = 0; waited < 200 && tl_req_valid !== 1'b1; waited++) cycles(1);
    if (tl_req_valid !== 1'b1) error("no request beat behind the stall");
    partner.empty_flit_percent = 100;
    partner.request_budget = -1;
    cycles(20);
    verdicts = tl.good_count + tl.bad_count;
    while (tl.ready_low_cycles > 1) begin
      cycles(1);
      if (tl.good_count + tl.bad_count != verdicts) begin
        error("a verdict passed a request beat that had not left");
        break;
      end
    end
    partner.empty_flit_percent = 0;

    // Flits with an empty middle slot still take two beats. Long stalls above the fill
    // threshold meet them with every count of free places in the request queue.
    partner.empty_middle_slot = 1;
    partner.slot_hole_percent = 30;
    traffic(50);
    for (int round = 0; round < 8; round++) begin
      cycles($urandom_range(150, 60));
      tl.ready_low_cycles = $urandom_range(300, 150);
      cycles(300);
    end
    partner.empty_middle_slot = 0;
    partner.request_budget = 0;
    quiesce(5000);
    check_quiet_state("backpressure", 1, 0);
  endtask

  // All-read flits at line rate: no refusal before the tracker fills, every read answered once,
  // and every cancelled read's answer dropped.
  task automatic test_allread();
    int live;
    logic [31:0] depth;
    tl.latency_min = 20;
    tl.latency_max = 60;
    power_on();
    clear_counters();

    // Two reads a flit at line rate are within the tracker's write rate, and with the tracker
    // far from full no flit is refused.
    partner.all_reads = 1;
    partner.flit_slot_limit = 2;
    send_requests(60);
    cycles(200);
    if (partner.retry_flits_seen != 0) error($sformatf("%0d retry requests for reads in pairs", partner.retry_flits_seen));
    partner.flit_slot_limit = 3;
    quiesce(3000);

    tl.hold_answers = 1;
    tl.latency_min = 113;
    tl.latency_max = 113;
    partner.all_reads = 1;
    partner.request_budget = -1;
    wait_retry_from_block(partner.retry_flits_seen, 3000, "all reads with a full tracker");
    live = tl.live_indexes();
    reg_read(REG_TRACKER_COUNT, depth);
    $display("bench: first refusal with %0d reads at the transaction layer, tracker holds %0d", live, depth);
    // The refused flit may need three entries, so two can still be free.
    if (depth < 78 || depth > 128) error($sformatf("tracker count %0d with the tracker full", depth));
    if (live < 64) error($sformatf("refusal with only %0d reads outstanding", live));
    tl.hold_answers = 0;
    cycles(3000);

    // Acknowledges held back fill the block's replay buffer and then the tracker. The refused
    // flits must still deliver the acknowledge when it moves again.
    partner.frozen_ack = partner.expected;
    partner.freeze_ack = 1;
    cycles(1500);
    partner.freeze_ack = 0;
    cycles(2000);
    quiesce(6000);

    // Failures of flits whose reads were offered before the verdict. The answers are held, so
    // the cancelled entries stay allocated and later reads take other entries, and a ready
    // that is sometimes low makes the beats pass through every place of the request queue.
    // No answer to a cancelled read may reach the host or set the protocol-error bit.
    tl.latency_min = 20;
    tl.latency_max = 60;
    partner.all_reads = 1;
    partner.inject_damage = DAMAGE_PAYLOAD;
    partner.inject_with_read = 1;
    for (int round = 0; round < 12; round++) begin
      tl.hold_answers = 1;
      tl.ready_percent = round % 3 == 0 ? 100 : $urandom_range(90, 50);
      for (int sent = 0; sent < 60 && tl.live_indexes() < 77; sent++) begin
        partner.inject_count[FLIT_PROTOCOL] = $urandom_range(3) != 0;
        send_requests($urandom_range(3, 2));
        cycles($urandom_range(40, 10));
      end
      tl.hold_answers = 0;
      cycles(400);
    end
    tl.ready_percent = 100;
    $display("bench: cancelled reads met %0d tracker entries in slot A and %0d in slot B", tl.cancelled_entries(0), tl.cancelled_entries(1));
    partner.inject_with_read = 0;
    partner.inject_count[FLIT_PROTOCOL] = 0;

    quiesce(6000);
    expect_reg(REG_STATUS, 32'h5, 32'h707, "allread: status");
    check_quiet_state("allread", 1, 0);
  endtask

  // Needless retries and duplicates, a line split over a damaged flit, and a failure right
  // after a good flit with a transaction layer that answers in one cycle.
  task automatic test_duplicates();
    int base;
    int answers;
    int good;
    int bad;
    int beats;
    partner.slot_hole_percent = 10;
    power_on();
    reg_write(REG_RETRY_TIMEOUT, 32'd64);
    reg_write(REG_RETRY_LIMIT, 32'd2);
    clear_counters();

    // damaged idle on a quiet link
    cycles(50);
    base = partner.retry_flits_seen;
    partner.inject_damage = DAMAGE_CRC;
    partner.inject_count[FLIT_IDLE] = 1;
    cycles(600);
    if (partner.retry_flits_seen != base + 1) error($sformatf("damaged idle gave %0d retry requests", partner.retry_flits_seen - base));
    expect_reg(REG_STATUS, 32'h5, 32'h707, "damaged idle: status");

    // An init flit with the flag set in RUN repeats a finished exchange. The block has heard
    // us in this RUN long ago, so it ignores the flit and sends no answer.
    base = partner.retry_flits_seen;
    good = tl.link_down_count;
    answers = partner.block_answers;
    partner.stray_init = 1;
    cycles(200);
    if (partner.retry_flits_seen != base || tl.link_down_count != good) error("init flit with the flag set disturbed the link in RUN");
    if (partner.block_answers != answers) error("block answered a repeated init after it had heard us in RUN");

    // The host sends accepted flits again, with idles between them. Each idle names the flit
    // after the duplicate before it, older than the expected number, so it only acks.
    partner.all_reads = 1;
    send_requests(30);
    quiesce(2000);
    good = tl.good_count;
    bad = tl.bad_count;
    beats = tl.beats_taken;
    base = partner.retry_flits_seen;
    partner.replay_idle_percent = 50;
    partner.replay_accepted(8);
    cycles(300);
    partner.replay_idle_percent = 0;
    if (tl.good_count != good || tl.bad_count != bad || tl.beats_taken != beats || partner.retry_flits_seen != base)
      error("duplicates reached the transaction layer or caused a retry");

    // the last chunks of a write in a damaged flit
    partner.all_reads = 0;
    traffic(50);
    partner.inject_damage = DAMAGE_PAYLOAD;
    partner.inject_line_end = 1;
    for (int round = 0; round < 4; round++) begin
      partner.inject_count[FLIT_PROTOCOL] = 1;
      cycles(300);
      if (partner.inject_count[FLIT_PROTOCOL] != 0) error("no split line was damaged");
    end
    partner.inject_line_end = 0;

    // failure right after a good flit, answers in one cycle
    tl.latency_min = 1;
    tl.latency_max = 1;
    partner.all_reads = 1;
    partner.inject_with_read = 1;
    for (int round = 0; round < 6; round++) begin
      partner.inject_count[FLIT_PROTOCOL] = 1;
      cycles(250);
    end
    partner.inject_with_read = 0;
    quiesce(3000);
    expect_reg(REG_STATUS, 32'h5, 32'h707, "duplicates: status");
    check_quiet_state("duplicates", 1, 0);
  endtask

  // Every register: reset values, masks, write-clear and W1C bits, ERROR responses.
  task automatic test_registers();
    logic [31:0] value;
    int base;
    int refused;
    int rounds;
    int close_pairs;
    longint beats;
    logic [31:0] legal[8];
    logic [31:0] illegal[7];
    #(20.0 + 0.001 * $urandom_range(4000));
    set_ahb_reset(1'b1);
    #(0.001 * $urandom_range(3000));
    set_rx_reset(1'b1);
    set_core_reset(1'b1);

    // reset values, with no flits on the lanes yet and none from the block
    cycles(20);
    partner.reset_grace = 2;
    tl.reset_grace = 2;
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    expect_reg(REG_CONTROL, 32'd0, 32'hFFFF_FFFF, "CONTROL");
    expect_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS");
    expect_reg(REG_RETRY_TIMEOUT, 32'd512, 32'hFFFF_FFFF, "RETRY_TIMEOUT");
    expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "RETRY_LIMIT");
    expect_reg(REG_EB_THRESHOLD, 32'd40, 32'hFFFF_FFFF, "EB_THRESHOLD");
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, "TRACKER_COUNT");
    expect_reg(REG_CRC_ERRORS, 32'd0, 32'hFFFF_FFFF, "CRC_ERRORS");
    expect_reg(REG_RETRIES_SENT, 32'd0, 32'hFFFF_FFFF, "RETRIES_SENT");
    expect_reg(REG_REPLAYS, 32'd0, 32'hFFFF_FFFF, "REPLAYS");
    expect_reg(REG_SEQ_STATE, 32'd0, 32'hFFFF_FFFF, "SEQ_STATE");
    expect_reg(REG_TX_CADENCE, 32'd0, 32'hFFFF_FFFF, "TX_CADENCE");

    // TX_CADENCE takes 0 and every M of N with 1 <= M <= N, and ignores any other value with
    // an OKAY response. The transmitter runs at each value that is taken, some of them above
    // the PHY's rate, which the partner is told to expect.
    partner.over_rate_allowed = 1;
    legal = '{32'h0000_0101, 32'h0000_FF01, 32'h0000_FFFF, 32'h0000_0000, 32'h0000_0201, 32'h0000_8040, 32'h0000_0905, 32'h0000_0302};
    foreach (legal[index]) begin
      reg_write(REG_TX_CADENCE, legal[index]);
      expect_reg(REG_TX_CADENCE, legal[index], 32'hFFFF_FFFF, $sformatf("TX_CADENCE legal %h", legal[index]));
    end
    partner.over_rate_allowed = 0;
    illegal = '{32'h0000_0500, 32'h0000_0005, 32'h0000_0809, 32'h0000_FEFF, 32'h0000_00FF, 32'h0000_0100, 32'h0000_0304};
    foreach (illegal[index]) begin
      reg_write(REG_TX_CADENCE, illegal[index]);
      expect_reg(REG_TX_CADENCE, 32'h0000_0302, 32'hFFFF_FFFF, $sformatf("TX_CADENCE after the illegal %h", illegal[index]));
    end
    reg_write(REG_TX_CADENCE, {16'hA5A5, grade_cadence});
    expect_reg(REG_TX_CADENCE, {16'd0, grade_cadence}, 32'hFFFF_FFFF, "TX_CADENCE bits above 15");
    reg_write(REG_TX_CADENCE, 32'hFFFF_0000);
    expect_reg(REG_TX_CADENCE, 32'd0, 32'hFFFF_FFFF, "TX_CADENCE stopped, bits above 15");

    // read-write fields and their widths
    reg_write(REG_RETRY_TIMEOUT, 32'hFFFF_FFFF);
    expect_reg(REG_RETRY_TIMEOUT, 32'h0000_FFFF, 32'hFFFF_FFFF, "RETRY_TIMEOUT ones");
    reg_write(REG_RETRY_TIMEOUT, 32'h1234_0A5C);
    expect_reg(REG_RETRY_TIMEOUT, 32'h0000_0A5C, 32'hFFFF_FFFF, "RETRY_TIMEOUT pattern");
    reg_write(REG_RETRY_LIMIT, 32'hFFFF_FFFF);
    expect_reg(REG_RETRY_LIMIT, 32'h0000_000F, 32'hFFFF_FFFF, "RETRY_LIMIT ones");
    reg_write(REG_RETRY_LIMIT, 32'h0000_0005);
    expect_reg(REG_RETRY_LIMIT, 32'h0000_0005, 32'hFFFF_FFFF, "RETRY_LIMIT pattern");
    reg_write(REG_EB_THRESHOLD, 32'hFFFF_FFFF);
    expect_reg(REG_EB_THRESHOLD, 32'h0000_003F, 32'hFFFF_FFFF, "EB_THRESHOLD ones");
    reg_write(REG_EB_THRESHOLD, 32'h0000_0015);
    expect_reg(REG_EB_THRESHOLD, 32'h0000_0015, 32'hFFFF_FFFF, "EB_THRESHOLD pattern");
    reg_write(REG_EB_THRESHOLD, 32'd40);
    reg_write(REG_RETRY_LIMIT, 32'd8);
    reg_write(REG_RETRY_TIMEOUT, 32'd512);

    // read-only registers ignore writes
    reg_write(REG_ID, 32'h0);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after write");
    reg_write(REG_TRACKER_COUNT, 32'hFF);
    reg_write(REG_SEQ_STATE, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'h0000_0007);
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, "TRACKER_COUNT after write");
    expect_reg(REG_SEQ_STATE, 32'd0, 32'hFFFF_FFFF, "SEQ_STATE after write");
    expect_reg(REG_STATUS, 32'd0, 32'hFFFF_FFFF, "STATUS after write");

    // ERROR responses have no effect
    reg_write(REG_RETRY_LIMIT, 32'd3);
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1'b1, REG_RETRY_LIMIT, 3'(size), "bad size");
      expect_error(1'b0, REG_ID, 3'(size), "bad size");
    end
    expect_error(1'b1, REG_RETRY_LIMIT + 12'd1, 3'd2, "unaligned");
    expect_error(1'b1, REG_RETRY_LIMIT + 12'd2, 3'd2, "unaligned");
    expect_error(1'b0, REG_ID + 12'd3, 3'd2, "unaligned");
    expect_error(1'b1, REG_TX_CADENCE, 3'd1, "bad size");
    expect_error(1'b1, REG_TX_CADENCE + 12'd2, 3'd2, "unaligned");

    // Unmapped words from 0x030 on, among them those that share the low bits of TX_CADENCE's
    // index. Each write is of all ones, which TX_CADENCE would take.
    expect_error(1'b1, 12'h030, 3'd2, "unmapped");
    expect_error(1'b0, 12'h030, 3'd2, "unmapped");
    expect_error(1'b1, 12'h03C, 3'd2, "unmapped");
    expect_error(1'b1, 12'h06C, 3'd2, "unmapped");
    expect_error(1'b1, 12'h0AC, 3'd2, "unmapped");
    expect_error(1'b1, 12'h42C, 3'd2, "unmapped");
    expect_error(1'b0, 12'h100, 3'd2, "unmapped");
    expect_error(1'b1, 12'hFFC, 3'd2, "unmapped");
    expect_reg(REG_RETRY_LIMIT, 32'd3, 32'hFFFF_FFFF, "RETRY_LIMIT after ERROR writes");
    expect_reg(REG_TX_CADENCE, 32'd0, 32'hFFFF_FFFF, "TX_CADENCE after ERROR writes");
    reg_write(REG_RETRY_LIMIT, 32'd8);

    // bring the link up
    write_grade_cadence();
    partner.send_enable = 1;
    wait_link_up(3000);
    expect_reg(REG_STATUS, 32'h5, 32'hFFFF_FFFF, "STATUS in RUN");

    // Cadence changes in traffic take effect at the next start of the pattern, which the
    // partner checks, and cost no flit. At 0 the transmitter stops after its window.
    traffic(50);
    cycles($urandom_range(400, 200));
    reg_write(REG_TX_CADENCE, 32'h0000_0905);
    cycles($urandom_range(400, 200));
    write_grade_cadence();
    cycles($urandom_range(300, 100));
    reg_write(REG_TX_CADENCE, 32'h0000_0000);
    cycles(int'(grade_cadence[15:8]) + 16);
    beats = partner.beats_seen;
    cycles($urandom_range(300, 100));
    if (partner.beats_seen != beats) error($sformatf("%0d beats with TX_CADENCE at 0", partner.beats_seen - beats));
    write_grade_cadence();
    cycles($urandom_range(300, 100));
    reg_write(REG_TX_CADENCE, 32'h0000_0302);
    cycles($urandom_range(300, 100));
    reg_write(REG_TX_CADENCE, 32'h0000_0701);
    write_grade_cadence();
    cycles($urandom_range(300, 100));
    quiesce(4000);
    check_quiet_state("cadence changes", 0);
    clear_counters();

    // allocated entries in small steps, answers held back
    tl.hold_answers = 1;
    partner.all_reads = 1;
    while (tl.live_indexes() < 70) begin
      send_requests($urandom_range(5, 1));
      cycles(40);
      expect_reg(REG_TRACKER_COUNT, 32'(tl.live_indexes()), 32'hFFFF_FFFF, "TRACKER_COUNT with answers held");
    end
    tl.hold_answers = 0;
    quiesce(3000);
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, "TRACKER_COUNT after the answers");

    // All 80 entries are taken before a read is refused. The last three reads come in one flit,
    // which must be taken with exactly three entries free.
    tl.hold_answers = 1;
    base = partner.retry_flits_seen;
    while (tl.live_indexes() < 77) begin
      send_requests(77 - tl.live_indexes() < 3 ? 77 - tl.live_indexes() : 3);
      cycles(30);
    end
    send_requests(3);
    cycles(60);
    if (partner.retry_flits_seen != base) error($sformatf("reads refused with %0d tracker entries taken", tl.live_indexes()));
    expect_reg(REG_TRACKER_COUNT, 32'd80, 32'hFFFF_FFFF, "TRACKER_COUNT with every entry taken");

    // From a full tracker we answer three reads, which go on offer, and then the reads of
    // entries e - 1, e and e + 1, and send two flits of three reads back to back. The offers
    // take e - 1 and e + 1 in the cycle of the first flit's take and e in the next, so e must
    // be on offer when the second flit reaches the unpacker two cycles after the first. Their
    // verdicts leave as far apart as they arrived, and the pair is sent again until it was
    // that close. Every entry but the first and the last takes the place of e.
    close_pairs = 0;
    for (int entry = 1; entry < 79 && partner.retry_flits_seen == base; entry++) begin
      for (int attempt = 0; attempt < 4 && partner.retry_flits_seen == base; attempt++) begin
        tl.answer_entry(7'((entry + 20) % 80));
        tl.answer_entry(7'((entry + 40) % 80));
        tl.answer_entry(7'((entry + 60) % 80));
        tl.answer_entry(7'(entry - 1));
        tl.answer_entry(7'(entry));
        tl.answer_entry(7'(entry + 1));
        for (int waited = 0; waited < 200 && tl.live_indexes() > 74; waited++) cycles(1);
        cycles(10);
        verdict_cycles.delete();
        partner.align_next = 1;
        send_requests(6);
        for (int waited = 0; waited < 200 && tl.live_indexes() < 80 && partner.retry_flits_seen == base; waited++) cycles(1);
        cycles(12);
        if (partner.retry_flits_seen != base) error($sformatf("flit of three reads refused with entries %0d to %0d free", entry - 1, entry + 1));
        else if (verdict_cycles.size() != 2) error($sformatf("%0d verdicts for two flits", verdict_cycles.size()));
        else if (verdict_cycles[1] - verdict_cycles[0] == 2) begin
          close_pairs++;
          break;
        end
      end
    end
    $display("bench: %0d of 78 tracker entries met a flit two cycles behind a take of three", close_pairs);
    if (close_pairs != 78) error($sformatf("only %0d of 78 tracker entries met a flit two cycles behind a take of three", close_pairs));
    send_requests(1);
    wait_retry_from_block(base, 400, "read with every tracker entry taken");
    expect_reg(REG_TRACKER_COUNT, 32'd80, 32'hFFFF_FFFF, "TRACKER_COUNT after a refusal");
    tl.hold_answers = 0;
    quiesce(3000);
    expect_reg(REG_STATUS, 32'h5, 32'hFFFF_FFFF, "STATUS after refusals");
    clear_counters();

    // counters cleared by any write
    for (int round = 0; round < 3; round++) begin
      base = partner.retry_flits_seen;
      partner.inject_count[FLIT_IDLE] = 1;
      wait_retry_from_block(base, 400, "counter test");
      cycles(60);
    end
    expect_reg(REG_STATUS, 32'h805, 32'hFFFF_FFFF, "STATUS after three failures");
    expect_reg(REG_CRC_ERRORS, 32'd3, 32'hFFFF_FFFF, "CRC_ERRORS after three failures");
    expect_reg(REG_RETRIES_SENT, 32'd3, 32'hFFFF_FFFF, "RETRIES_SENT after three failures");
    partner.all_reads = 1;
    partner.receive_inject[FLIT_PROTOCOL] = 1;
    send_requests(1);
    cycles(300);
    expect_reg(REG_REPLAYS, 32'd1, 32'hFFFF_FFFF, "REPLAYS after one request");
    reg_write(REG_CRC_ERRORS, 32'h1234_5678);
    reg_write(REG_RETRIES_SENT, 32'h0);
    reg_write(REG_REPLAYS, 32'hFFFF_FFFF);
    expect_reg(REG_CRC_ERRORS, 32'd0, 32'hFFFF_FFFF, "CRC_ERRORS cleared");
    expect_reg(REG_RETRIES_SENT, 32'd0, 32'hFFFF_FFFF, "RETRIES_SENT cleared");
    expect_reg(REG_REPLAYS, 32'd0, 32'hFFFF_FFFF, "REPLAYS cleared");

    // crc_error stays through the counter's clear and writes of 0, and a write of 1 clears it
    expect_reg(REG_STATUS, 32'h805, 32'hFFFF_FFFF, "crc_error after CRC_ERRORS cleared");
    reg_write(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h805, 32'hFFFF_FFFF, "crc_error after writing 0");
    reg_write(REG_STATUS, 32'h800);
    expect_reg(REG_STATUS, 32'h005, 32'hFFFF_FFFF, "crc_error cleared");
    base_retry_flits = partner.retry_flits_seen;
    base_retries_sent_good = partner.retries_sent_good;
    base_retries_with_replay = partner.retries_with_replay;
    base_damaged_at_pins = partner.damaged_at_pins;

    // Link error: the host ignores the block's retry requests, so the timer repeats them. With
    // RETRY_LIMIT 2 the bit is set at the second repeat. A timeout of 10 acts as 64.
    reg_write(REG_RETRY_TIMEOUT, 32'd10);
    reg_write(REG_RETRY_LIMIT, 32'd2);
    partner.ignore_retry = 1;
    partner.all_reads = 1;
    partner.retry_gaps.delete();
    partner.last_retry_cycle = 0;
    base = partner.retry_flits_seen;
    partner.inject_damage = DAMAGE_PAYLOAD;
    partner.inject_count[FLIT_PROTOCOL] = 1;
    partner.request_budget = 1;
    wait_retry_from_block(base, 400, "link error");
    wait_retry_from_block(base + 1, 400, "first repeat");
    expect_reg(REG_STATUS, 32'h802, 32'hF02, "one repeat");
    wait_retry_from_block(base + 2, 400, "second repeat");
    cycles(8);
    expect_reg(REG_STATUS, 32'h902, 32'hF02, "two repeats");
    foreach (partner.retry_gaps[index])
      if (partner.retry_gaps[index] < 64 || partner.retry_gaps[index] > 80) error($sformatf("retry timer of 10 repeated after %0d cycles", partner.retry_gaps[index]));
    partner.ignore_retry = 0;
    cycles(200);
    expect_reg(REG_STATUS, 32'h905, 32'hFFFF_FFFF, "link error stays after recovery");
    reg_write(REG_STATUS, 32'h0);
    expect_reg(REG_STATUS, 32'h905, 32'hFFFF_FFFF, "link error after writing 0");

    // ones in bits 8 to 11 of a write elsewhere clear nothing
    reg_write(REG_ID, 32'h0000_0F00);
    reg_write(REG_RETRY_LIMIT, 32'h0000_0F02);
    reg_write(REG_CRC_ERRORS, 32'h0000_0F00);
    reg_write(REG_SEQ_STATE, 32'h0000_0F00);
    expect_reg(REG_STATUS, 32'h905, 32'hFFFF_FFFF, "link error after writes to other registers");

    // each sticky bit clears with its own bit of the write alone
    reg_write(REG_STATUS, 32'hFFFF_F6FF);
    expect_reg(REG_STATUS, 32'h905, 32'hFFFF_FFFF, "sticky bits after a write of every other bit");
    reg_write(REG_STATUS, 32'h100);
    expect_reg(REG_STATUS, 32'h805, 32'hFFFF_FFFF, "link error cleared, crc_error kept");
    reg_write(REG_STATUS, 32'h800);
    expect_reg(REG_STATUS, 32'h005, 32'hFFFF_FFFF, "crc_error cleared, link error clear");

    // a limit of 0 acts as 1
    reg_write(REG_RETRY_LIMIT, 32'd0);
    reg_write(REG_RETRY_TIMEOUT, 32'd200);
    partner.ignore_retry = 1;
    base = partner.retry_flits_seen;
    partner.inject_count[FLIT_PROTOCOL] = 1;
    partner.request_budget = 1;
    wait_retry_from_block(base, 400, "limit 0");
    expect_reg(REG_STATUS, 32'h002, 32'h702, "limit 0 before the repeat");
    wait_retry_from_block(base + 1, 400, "limit 0 repeat");
    cycles(8);
    expect_reg(REG_STATUS, 32'h102, 32'h702, "limit 0 after one repeat");
    partner.ignore_retry = 0;
    cycles(300);
    reg_write(REG_STATUS, 32'h100);

    // A flit numbered E that meets the bad verdict of the flit before it is refused, and a
    // refusal starts the repeat count again. We send flit E damaged and at once again whole,
    // the good copy ending three beats after the damaged one, so it reaches the unpacker
    // three cycles or more later: in the cycle of the bad verdict, where it is refused, or
    // after it, where it is accepted. Either way the next timer repeat, with RETRY_LIMIT 2,
    // must not set link_error. At 0.8 ns the clocks repeat every 5 core cycles, so each round
    // starts after a random wait, or every pair would meet the core clock at the same phase,
    // and the rounds go on past six until one pair has been refused.
    reg_write(REG_RETRY_LIMIT, 32'd2);
    reg_write(REG_RETRY_TIMEOUT, 32'd64);
    refused = 0;
    rounds = 0;
    for (int round = 0; round < 16 && (round < 6 || refused == 0); round++) begin
      int good;
      rounds++;
      cycles($urandom_range(80));
      partner.ignore_retry = 1;
      base = partner.retry_flits_seen;
      partner.inject_damage = DAMAGE_PAYLOAD;
      partner.inject_count[FLIT_PROTOCOL] = 1;
      partner.request_budget = 1;
      wait_retry_from_block(base, 400, "flit sent twice");
      wait_retry_from_block(base + 1, 400, "flit sent twice, first repeat");
      good = tl.good_count;
      partner.damaged_pair = 1;
      for (int waited = 0; waited < 200 && partner.retry_flits_seen < base + 3 && tl.good_count == good; waited++) cycles(1);
      if (partner.retry_flits_seen >= base + 3) begin
        refused++;
        partner.start_replay(partner.retry_acks[$]);
      end else if (tl.good_count == good) error("flit sent twice: neither accepted nor repeated");
      partner.ignore_retry = 0;
      cycles(150);
      expect_reg(REG_STATUS, 32'h005, 32'h707, "flit sent twice");
      reg_write(REG_STATUS, 32'h100);
    end
    $display("bench: %0d of %0d flits sent twice met the bad verdict of their damaged copy", refused, rounds);
    if (refused == 0) error("no flit sent twice met the bad verdict of its damaged copy");
    reg_write(REG_RETRY_LIMIT, 32'd8);
    reg_write(REG_RETRY_TIMEOUT, 32'd512);

    // parity error on a replayed flit, which is still sent with a good CRC
    reg_write(REG_CONTROL, 32'h1);
    expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL before use");
    tl.latency_min = 20;
    tl.latency_max = 20;
    partner.receive_inject[FLIT_PROTOCOL] = 1;
    partner.request_budget = 1;
    cycles(400);
    expect_reg(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after use");
    expect_reg(REG_STATUS, 32'h205, 32'h707, "parity error");
    reg_write(REG_STATUS, 32'h200);
    expect_reg(REG_STATUS, 32'h005, 32'h707, "parity error cleared");

    // a MemData naming an entry that holds no read
    tl.invalid_index_requests = 1;
    cycles(100);
    expect_reg(REG_STATUS, 32'h405, 32'h707, "protocol error");
    reg_write(REG_STATUS, 32'h400);
    expect_reg(REG_STATUS, 32'h005, 32'h707, "protocol error cleared");

    // Accesses while the core domain is in reset, and right after it at each edge of the
    // ERROR window. TX_CADENCE is kept, so the link comes back without a new write.
    quiesce(2000);
    reg_write(REG_EB_THRESHOLD, 32'd33);
    expect_reg(REG_STATUS, 32'h800, 32'h800, "crc_error before the core reset");
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      cycles($urandom_range(20, 1));
      #(0.001 * $urandom_range(800));
      set_core_reset(1'b0);
      cycles(4);
      expect_error(1'b0, REG_ID, 3'd2, "core in reset");
      expect_error(1'b1, REG_EB_THRESHOLD, 3'd2, "core in reset");
      early_in_hclk_cycle();
      set_core_reset(1'b1);
      model.registers_reset();
      access_after_release(1, edge_number != 2, edge_number);
      repeat (4) @(posedge hclk);
      check_stored_registers("after core reset");
      expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "RETRY_LIMIT after core reset");
      expect_reg(REG_STATUS, 32'h0, 32'h800, "crc_error after core reset");
      wait_link_up(3000);
      traffic(50);
      cycles(300);
    end
    quiesce(3000);
    check_quiet_state("registers", 0);
  endtask

  task automatic check_stored_registers(string what);
    foreach (stored_addresses[index])
      expect_reg(stored_addresses[index], 32'(model.stored_register(stored_addresses[index])), 32'hFFFF_FFFF, what);
  endtask

  // A write in flight when hresetn or core_rst_n hits it either happened or not, and nothing
  // happens later on its own. The reset is held until the write has ended and released early
  // in an hclk cycle, and the next access is sampled at the given edge after the release.
  // After hresetn the transmitter stays stopped until we write TX_CADENCE again.
  task automatic reset_during_write(bit core_side, int phase, int edge_number);
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] value;
    bit failed;
    bit write_done;
    longint beats;
    previous = model.retry_timeout;
    $display("bench: %s reset at cycle %0d of a register write, %0.3f ns", core_side ? "core" : "AHB", phase, $realtime);
    value = 32'd600 + 32'($urandom_range(1000));
    write_done = 0;
    fork
      begin
        ahb.transfer(1'b1, REG_RETRY_TIMEOUT, 3'd2, value, after, failed);
        write_done = 1;
      end
      begin
        repeat (phase) @(posedge hclk);
        #(0.001 * $urandom_range(3999));
        if (core_side) set_core_reset(1'b0);
        else set_ahb_reset(1'b0);
        #(phase % 2 == 0 ? 12.0 : 12.0 + 0.001 * $urandom_range(2000));
        wait (write_done);
        early_in_hclk_cycle();
        if (core_side) set_core_reset(1'b1);
        else set_ahb_reset(1'b1);
      end
    join
    if (!ahb.aborted && ahb.busy) error("transfer still busy");
    if (core_side) model.registers_reset();
    access_after_release(core_side, phase % 2 == 1, edge_number);
    if (!core_side) begin
      reg_read(REG_RETRY_TIMEOUT, after);
      if (after != previous && after != value) error($sformatf("RETRY_TIMEOUT %0d after an AHB reset, %0d or %0d expected", after, previous, value));
      model.register_written(REG_RETRY_TIMEOUT, after);
    end
    repeat (4) @(posedge hclk);
    check_stored_registers(core_side ? "after core reset" : "after AHB reset");
    if (!core_side) begin
      cycles(int'(grade_cadence[15:8]) + 16);
      beats = partner.beats_seen;
      cycles($urandom_range(200, 50));
      if (partner.beats_seen != beats) error($sformatf("%0d beats after hresetn before TX_CADENCE was written again", partner.beats_seen - beats));
      write_grade_cadence();
    end
  endtask

  // An access whose address phase is sampled at the given rising edge of hclk after a reset
  // pin rises, started early in the hclk cycle of the release. After hresetn it is held and
  // then served. After core_rst_n it ends with ERROR and has no effect at the first and second
  // edge, and is served from the third.
  task automatic access_after_release(bit core_side, bit write, int edge_number);
    logic [31:0] value;
    logic [31:0] read_data;
    bit failed;
    bit served;
    string what;
    served = !core_side || edge_number >= 3;
    what = $sformatf("%s sampled at hclk edge %0d after %s reset", write ? "write" : "read", edge_number, core_side ? "core" : "AHB");
    value = 32'($urandom_range(63));
    repeat (edge_number - 1) @(posedge hclk);
    if (write) ahb.transfer(1'b1, REG_EB_THRESHOLD, 3'd2, value, read_data, failed);
    else ahb.transfer(1'b0, REG_ID, 3'd2, 32'd0, read_data, failed);
    if (ahb.aborted) error({what, " was aborted"});
    else if (!served && !failed) error({what, " ended OKAY, ERROR expected"});
    else if (served && failed) error({what, " ended with ERROR"});
    else if (served && !write && read_data !== ID_VALUE) error($sformatf("%s read ID %h", what, read_data));
    if (served && write && !failed) model.register_written(REG_EB_THRESHOLD, value);
  endtask

  // An unmapped access in the first cycle after hresetn rises is held like any other and then
  // ends with ERROR.
  task automatic unmapped_after_ahb_reset();
    logic [31:0] value;
    bit failed;
    #(0.001 * $urandom_range(3999));
    set_ahb_reset(1'b0);
    #(12.0 + 0.001 * $urandom_range(2000));
    early_in_hclk_cycle();
    set_ahb_reset(1'b1);
    ahb.transfer(1'b0, 12'h030, 3'd2, 32'd0, value, failed);
    if (ahb.aborted) error("unmapped read in the first cycle after AHB reset was aborted");
    else if (!failed) error("unmapped read in the first cycle after AHB reset ended OKAY, ERROR expected");
    check_stored_registers("after AHB reset and an unmapped read");
    write_grade_cadence();
  endtask

  // One damaged flit of a class, judged before we go on
  task automatic damage_one_flit(flit_class_t flit_class);
    int base;
    base = partner.retry_flits_seen;
    partner.inject_damage = DAMAGE_CRC;
    partner.inject_count[flit_class] = 1;
    wait_retry_from_block(base, 2000, "damaged flit");
    cycles(30);
  endtask

  // Each reset alone in mid-traffic and during AHB accesses, and all of them together at their
  // minimum lengths from random states.
  task automatic test_resets();
    int base;
    int restarts;
    int timer_repeats;
    timer_repeats = 0;
    tl.latency_min = 30;
    tl.latency_max = 150;
    tl.gap_percent = 10;
    power_on();
    traffic(50);
    partner.hole_percent = 5;
    cycles(300);

    // rx_rst_n alone: one realignment, one retry request, nothing lost. Our replay can reach
    // the block while it still hunts for alignment, and then only the retry timer repeats the
    // request, some 512 cycles later.
    reg_write(REG_RETRY_TIMEOUT, 32'd512);
    for (int round = 0; round < 6; round++) begin
      cycles($urandom_range(300, 100));
      base = partner.retry_flits_seen;
      restarts = tl.link_down_count;
      #(0.001 * $urandom_range(999));
      set_rx_reset(1'b0);
      #(round % 2 == 0 ? 4.0 : 4.0 + 0.001 * $urandom_range(2000));
      set_rx_reset(1'b1);
      @(negedge hclk);
      check_stored_registers("first access after rx reset");
      cycles(300);
      if (partner.retry_flits_seen != base + 1) error($sformatf("rx reset cost %0d retry requests before the retry timer", partner.retry_flits_seen - base));
      cycles(500);
      if (partner.retry_flits_seen > base + 2) error($sformatf("rx reset cost %0d retry requests", partner.retry_flits_seen - base));
      if (partner.retry_flits_seen == base + 2) timer_repeats++;
      if (tl.link_down_count != restarts) error("rx reset took the link down");
    end

    $display("bench: %0d of 6 rx resets needed the retry timer", timer_repeats);

    // hresetn alone in traffic, at each cycle of a register write. crc_error is set first and
    // must stay, and TX_CADENCE is cleared.
    reg_write(REG_RETRY_LIMIT, 32'd6);
    damage_one_flit(FLIT_PROTOCOL);
    expect_reg(REG_STATUS, 32'h800, 32'h800, "crc_error before the AHB resets");
    for (int phase = 0; phase < 8; phase++) begin
      reset_during_write(0, phase, phase % 3 + 1);
      expect_reg(REG_STATUS, 32'h800, 32'h800, $sformatf("crc_error after an AHB reset at cycle %0d", phase));
    end
    unmapped_after_ahb_reset();
    if (tl.link_down_count != restarts) error("AHB reset took the link down");

    // core_rst_n alone, at each cycle of a register write, with traffic. Each reset meets
    // crc_error set and RETRY_LIMIT written, and must leave both at their reset values, and
    // TX_CADENCE as it was. The access after the release meets every edge of the ERROR window.
    for (int phase = 0; phase < 6; phase++) begin
      restarts = partner.init_entries;
      if (phase > 0) damage_one_flit(FLIT_PROTOCOL);
      expect_reg(REG_STATUS, 32'h800, 32'h800, "crc_error before a core reset");
      expect_reg(REG_RETRY_LIMIT, 32'd6, 32'hFFFF_FFFF, "RETRY_LIMIT before a core reset");
      reset_during_write(1, phase, phase % 3 + 1);
      expect_reg(REG_STATUS, 32'h0, 32'h800, $sformatf("crc_error after a core reset at cycle %0d", phase));
      expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, $sformatf("RETRY_LIMIT after a core reset at cycle %0d", phase));
      reg_write(REG_RETRY_LIMIT, 32'd6);
      wait_link_up(3000);
      if (partner.init_entries == restarts) error("no init exchange after a core reset");
      traffic(50);
      cycles($urandom_range(400, 200));
    end

    // all three together at their minimum lengths, from random states
    for (int round = 0; round < 4; round++) begin
      realtime start_core;
      realtime start_rx;
      realtime start_ahb;
      cycles($urandom_range(500, 100));
      start_core = 0.001 * $urandom_range(8000);
      start_rx = 0.001 * $urandom_range(8000);
      start_ahb = 0.001 * $urandom_range(8000);
      fork
        begin
          #(start_core);
          set_core_reset(1'b0);
          #12.0;
          set_core_reset(1'b1);
        end
        begin
          #(start_rx);
          set_rx_reset(1'b0);
          #4.0;
          set_rx_reset(1'b1);
        end
        begin
          #(start_ahb);
          set_ahb_reset(1'b0);
          #12.0;
          set_ahb_reset(1'b1);
        end
      join
      model.registers_reset();
      repeat (4) @(posedge hclk);
      check_stored_registers("after all resets");
      write_grade_cadence();
      wait_link_up(3000);
      traffic(50);
    end
    cycles(500);
    quiesce(4000);
    check_quiet_state("resets", 0);
  endtask

  // A burst into a stalled receiver fills the elastic buffer past its threshold. EB_THRESHOLD
  // is written with 63, which acts as 52 and reads back as 63, so the buffer is read again
  // before all 64 entries can fill: the burst's first flit takes the last verdict place, the
  // second is refused and named by the retry request, no beat received intact is lost, and
  // the replay is accepted in order. A buffer that overflowed, or wrote over unread beats,
  // would break flits of the burst instead. The read pointer stands in the lower half of its
  // range at the first burst and in the upper half at the second.
  task automatic test_overflow();
    int overflow_beats;
    int captured_beats;
    int window_low;
    longint pause_byte;
    longint burst_byte;
    logic [7:0] first_seq;
    logic [7:0] predicted;
    int base;
    overflow_beats = 3;
    tl.latency_min = 30;
    tl.latency_max = 60;
    power_on();
    reg_write(REG_EB_THRESHOLD, 32'd63);
    clear_counters();
    traffic(50);
    cycles(400);

    for (int round = 0; round < 2; round++) begin
      quiesce(3000);

      // Pause at a beat that ends a flit, 17 beats before the burst. About two beats are
      // lost at the reset release, and the window leaves six beats of margin either way.
      window_low = round == 0 ? 10 : 42;
      @(posedge rx_clk);
      pause_byte = (partner.bytes_popped / 544 + 2) * 544;
      forever begin
        captured_beats = int'((pause_byte - rx_start_byte) / 32) + 17 - 2 - round * overflow_beats;
        if (captured_beats % 64 >= window_low && captured_beats % 64 <= window_low + 12) break;
        pause_byte += 544;
      end
      partner.beats_left = int'((pause_byte - partner.bytes_popped) / 32);
      while (partner.beats_left != 0) cycles(1);
      cycles(40);

      // The message beat waits at the port, and the verdicts of it and six empty flits
      // hold seven of the eight verdict places, so the unpacker has no room for a flit in
      // flight and one more.
      tl.ready_low_cycles = 1000000;
      partner.other_percent = 100;
      partner.flit_slot_limit = 1;
      partner.request_budget = 1;
      partner.planned = '{-1, 1, 0, 0, 0, 0, 0, 0};
      partner.beats_left = 17;
      while (partner.beats_left != 0) cycles(1);
      cycles(60);
      partner.other_percent = 0;
      partner.flit_slot_limit = 3;

      // the burst, 64 beats and a few more
      burst_byte = partner.bytes_popped;
      if (partner.stream.size() != 0 || burst_byte % 68 != 0) error("the burst does not start with a flit");
      $display("bench: burst %0d with about %0d beats through the elastic buffer", round, captured_beats);
      first_seq = partner.next_seq;
      base = partner.retry_acks.size();
      traffic(50);
      partner.beats_left = 64 + overflow_beats;
      while (partner.beats_left != 0) cycles(1);
      cycles(200);
      predicted = model.stalled_retry_ack(first_seq, 1);

      tl.ready_low_cycles = 0;
      partner.beats_left = -1;
      for (int waited = 0; waited < 2000 && partner.retry_acks.size() == base; waited++) cycles(1);
      if (partner.retry_acks.size() == base) error($sformatf("burst %0d: no retry request for the refused flit", round));
      else if (partner.retry_acks[base] != predicted)
        error($sformatf("burst %0d from flit %0d: retry request for %0d, %0d expected: the flit after the last free verdict place is refused before the buffer fills",
                        round, first_seq, partner.retry_acks[base], predicted));
      cycles(600);
    end
    quiesce(4000);
    expect_reg(REG_EB_THRESHOLD, 32'd63, 32'hFFFF_FFFF, "overflow: EB_THRESHOLD reads back as written");
    check_quiet_state("overflow", 1);
  endtask

  // A core reset of the block in traffic, at least 12 ns long at a random phase
  task automatic core_reset_pulse();
    @(negedge core_clk);
    #(0.001 * $urandom_range(800));
    set_core_reset(1'b0);
    #(12.0 + 0.001 * $urandom_range(6000));
    set_core_reset(1'b1);
    model.registers_reset();
  endtask

  // The host restarts its link layer with reads outstanding and reuses their tags, and again
  // while the block is still in INIT. An init flit of the finished exchange, held back across
  // a core reset of the block, must not bring the link up.
  task automatic test_init();
    int restarts;
    int stale;
    int exchanges;
    int in_init;
    int answers;
    longint released;
    tl.latency_min = 300;
    tl.latency_max = 500;
    partner.run_delay_flits = 12;
    power_on();
    for (int round = 0; round < 3; round++) begin
      traffic(70);
      cycles($urandom_range(900, 600));
      restarts = tl.link_down_count;
      partner.restart_request = 1;
      cycles(10);
      for (int waited = 0; waited < 500 && tl_link_up === 1'b1; waited++) cycles(1);
      foreach (model.by_tag[key])
        if (model.by_tag[key].lost && model.by_tag[key].is_read && partner.reuse_tags.size() < 64) partner.reuse_tags.push_back(key[15:0]);
      wait_link_up(3000);
      if (tl.link_down_count == restarts) error("host restart did not take the link down");
      if (round == 2) begin
        tl.latency_min = 20;
        tl.latency_max = 60;
      end
    end

    // Our init flit with the flag set reaches the block right after its reset. It echoes the
    // block's exchange before the reset, so the link waits for our answer to the new one.
    for (int round = 0; round < 3; round++) begin
      traffic(70);
      cycles($urandom_range(600, 300));
      restarts = partner.init_entries;
      exchanges = partner.block_exchanges;
      stale = partner.stale_at_pins;
      partner.hold_stale();
      core_reset_pulse();
      released = core_cycle;
      wait_link_up(3000);
      $display("bench: link up %0d cycles after a core reset, %0d stale init flits delivered", core_cycle - released, partner.stale_at_pins - stale);
      if (partner.stale_at_pins - stale != partner.stale_init_copies) error("the stale init flits did not reach the block");
      if (partner.init_entries != restarts + 1 || partner.block_exchanges != exchanges + 1)
        error($sformatf("%0d host and %0d block exchanges after one core reset", partner.init_entries - restarts, partner.block_exchanges - exchanges));
    end

    // Every echo of the block's INIT period is lost after its core reset. The block enters RUN
    // all the same, and its answers to our repeated init flits must bring us up too.
    for (int round = 0; round < 2; round++) begin
      traffic(70);
      cycles($urandom_range(600, 300));
      answers = partner.block_answers;
      partner.drop_block_echoes = 1;
      core_reset_pulse();
      wait_link_up(3000);
      partner.drop_block_echoes = 0;
      if (partner.block_answers == answers) error("no answer from the block to our repeated init flits");
    end

    // the host restarts while the block is in INIT after its own reset
    in_init = 0;
    for (int round = 0; round < 4; round++) begin
      traffic(70);
      cycles($urandom_range(600, 300));
      core_reset_pulse();
      cycles($urandom_range(20 + 15 * round, 2));
      if (tl_link_up !== 1'b1) in_init++;
      partner.restart_request = 1;
      cycles(10);
      wait_link_up(3000);
    end
    $display("bench: %0d of 4 host restarts met the block in INIT", in_init);
    if (in_init == 0) error("no host restart met the block in INIT");

    traffic(70);
    cycles(1500);
    quiesce(4000);
    check_quiet_state("init", 0);
  endtask
endmodule
