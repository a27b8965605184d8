// Scan-mode testbench of cxl_llr, with every domain on scan_clk and the resets driven as data
module cxl_llr_scan_tb;
  import cxl_llr_tb_pkg::*;
  import cxl_llr_ref::*;

  localparam realtime PERIOD = 5.0;
  // TX_CADENCE as the 1.125 GHz grade has it, 8 of 9
  localparam logic [31:0] CADENCE = 32'h0000_0908;
  // shortest reset in scan mode, in edges
  localparam int RESET_EDGES = 4;

  // The bench clock runs the block, on core_clk, rx_clk and hclk in normal
  // operation and on scan_clk in scan mode. The clock pins that it does not
  // drive toggle at rates of their own, so a root that takes the wrong input
  // makes its registers change between our edges.
  logic bench_clock = 1'b0;
  bit clocks_on = 0;
  logic stray_core = 1'b0;
  logic stray_rx = 1'b0;
  logic stray_ahb = 1'b0;
  logic stray_scan = 1'b0;

  // rx lanes hold their beat only from a quarter period before each rising
  // edge to a quarter period after it, and carry noise in between
  logic window = 1'b0;

  // clocks and resets
  logic core_clk;
  logic rx_clk;
  logic hclk;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic scan_clk;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  assign core_clk = scan_mode ? stray_core : bench_clock;
  assign rx_clk = scan_mode ? stray_rx : bench_clock;
  assign hclk = scan_mode ? stray_ahb : bench_clock;
  assign scan_clk = scan_mode ? bench_clock : stray_scan;

  // PHY
  logic rx_valid;
  lanes_t rx_lanes;
  logic tx_clk;
  logic tx_valid;
  lanes_t tx_lanes;
  logic partner_valid;
  lanes_t partner_lanes;
  logic host_valid = 1'b0;
  lanes_t host_lanes = '0;
  logic noise_valid = 1'b0;
  lanes_t noise_lanes = '0;
  bit use_partner = 0;

  assign rx_valid = !window ? noise_valid : use_partner ? partner_valid : host_valid;
  assign rx_lanes = !window ? noise_lanes : use_partner ? partner_lanes : host_lanes;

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

  // registers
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

  // The partner sees the transmit side only while it runs the link, so that
  // the init flits of the reset trials, which echo our own host stream, do not
  // reach its checks.
  cxl_llr_partner partner (
    .rx_clk        (bench_clock),
    .core_clk      (bench_clock),
    .core_in_reset (!core_rst_n),
    .block_link_up (use_partner && tl_link_up),
    .rx_valid      (partner_valid),
    .rx_lanes      (partner_lanes),
    .tx_valid      (use_partner && tx_valid),
    .tx_lanes      (tx_lanes)
  );

  cxl_llr_tl_model tl (
    .core_clk          (bench_clock),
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
    .hclk          (bench_clock),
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
  int seed = 1;
  int bench_errors = 0;
  bit finished = 0;
  longint edge_count = 0;

  function void error(string text);
    bench_errors++;
    if (bench_errors <= 20) $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function int total_errors();
    return bench_errors + model.errors + partner.errors + tl.errors + ahb.errors;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    model = new();
    partner.debug = $test$plusargs("debug");
    tl.debug = $test$plusargs("debug");
    partner.model = model;
    partner.first_exchange(8'($urandom()));
    partner.rx_half_period = PERIOD / 2;
    partner.period_ps = int'(PERIOD * 1000.0);
    partner.cadence_check = 0;
    tl.model = model;
    fork
      forever begin
        #(PERIOD / 4);
        window = 1'b1;
        #(PERIOD / 4);
        bench_clock = clocks_on;
        #(PERIOD / 4);
        window = 1'b0;
        #(PERIOD / 4);
        bench_clock = 1'b0;
      end
      begin
        #(0.001 * $urandom_range(3000, 100));
        forever begin
          stray_core = clocks_on;
          #1.55;
          stray_core = 1'b0;
          #1.55;
        end
      end
      begin
        #(0.001 * $urandom_range(2000, 100));
        forever begin
          stray_rx = clocks_on;
          #1.15;
          stray_rx = 1'b0;
          #1.15;
        end
      end
      begin
        #(0.001 * $urandom_range(7000, 100));
        forever begin
          stray_ahb = clocks_on;
          #3.85;
          stray_ahb = 1'b0;
          #3.85;
        end
      end
      begin
        #(0.001 * $urandom_range(1500, 100));
        forever begin
          stray_scan = clocks_on;
          #0.85;
          stray_scan = 1'b0;
          #0.85;
        end
      end
      run_test();
      watchdog();
    join_none
  end

  always @(posedge bench_clock) edge_count++;

  always @(negedge hresetn) begin
    if (model != null) model.ahb_reset();
    partner.cadence_cleared();
  end

  always @(negedge window) begin
    noise_valid = $urandom_range(1);
    noise_lanes = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
  end

  // The outputs come from registers of the three domains, so each may change
  // only at a rising edge of the bench clock.
  logic [613:0] outputs;
  realtime last_edge = -1.0;
  bit watch_outputs = 0;

  assign outputs = {tx_valid, tx_lanes, tl_req_valid, tl_req_data, tl_req_slot_valid, tl_req_slot_kind, tl_req_slot_index,
                    tl_req_seq, tl_req_last, tl_verdict_valid, tl_verdict_good, tl_verdict_seq, tl_rsp_ready, tl_link_up,
                    ahb_hrdata, ahb_hreadyout, ahb_hresp, scan_out};

  always @(posedge bench_clock) last_edge = $realtime;

  always @(outputs) begin
    if (watch_outputs && $realtime != last_edge) error($sformatf("outputs changed %0.3f ns after the last edge of the bench clock", $realtime - last_edge));
  end

  always @(scan_out) if (watch_outputs && scan_out !== '0) error("scan_out not 0");

  // tx_clk is the core root inverted, and its delay is well under a quarter period
  always @(bench_clock) begin
    #(PERIOD / 4);
    if (clocks_on && tx_clk !== !bench_clock) error($sformatf("tx_clk is not the inverse of the bench clock in %s mode", scan_mode ? "scan" : "normal"));
  end

  task automatic edges(int count);
    repeat (count) @(posedge bench_clock);
  endtask

  // A quarter period after a rising edge, where the resets change
  task automatic after_edge();
    @(posedge bench_clock);
    #(PERIOD / 4);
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

  // after every hresetn, before the block is to send
  task automatic write_cadence();
    expect_reg(REG_TX_CADENCE, 32'd0, 32'hFFFF_FFFF, "TX_CADENCE after hresetn");
    reg_write(REG_TX_CADENCE, CADENCE);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) error($sformatf("%s: register %h reads %h, %h expected (mask %h)", what, address, value, expected, mask));
  endtask

  // An ID read, with its length in edges from its address phase to its last edge
  task automatic timed_id_read(output int length, output bit failed);
    logic [31:0] value;
    longint start;
    fork
      ahb.transfer(1'b0, REG_ID, 3'd2, 32'd0, value, failed);
      begin
        @(negedge bench_clock);
        start = edge_count + 1;
      end
    join
    #(PERIOD / 4);
    length = int'(edge_count - start + 1);
    if (ahb.aborted) error("ID read aborted");
    else if (!failed && value !== ID_VALUE) error($sformatf("ID reads %h", value));
  endtask

  // Stop the clocks with every reset asserted, change the mode and start again.
  task automatic set_mode(bit scan);
    after_edge();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    edges(RESET_EDGES);
    #(PERIOD / 4);
    watch_outputs = 0;
    clocks_on = 0;
    #(2 * PERIOD);
    scan_mode = scan;
    #(2 * PERIOD);
    clocks_on = 1;
    edges(3);
    #(PERIOD / 4);
    watch_outputs = 1;
  endtask

  // Release core_rst_n and hresetn together, with an ID read in the first cycle after it.
  // Returns the edges until tl_rsp_ready rises, and the read's length and response.
  task automatic release_with_access(output int ready_edges, output int length, output bit failed);
    after_edge();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    edges(RESET_EDGES);
    #(PERIOD / 4);
    fork
      begin
        core_rst_n = 1'b1;
        hresetn = 1'b1;
        model.registers_reset();
        ready_edges = 0;
        do begin
          @(negedge bench_clock);
          ready_edges++;
        end while (tl_rsp_ready !== 1'b1 && ready_edges < 20);
      end
      timed_id_read(length, failed);
    join
  endtask

  // core_rst_n alone, with an ID read whose address phase is sampled at the given edge after
  // the release
  task automatic core_release_read(int edge_number, output int length, output bit failed);
    after_edge();
    core_rst_n = 1'b0;
    edges(RESET_EDGES);
    #(PERIOD / 4);
    fork
      begin
        core_rst_n = 1'b1;
        model.registers_reset();
      end
      begin
        edges(edge_number - 1);
        timed_id_read(length, failed);
      end
    join
  endtask

  // Normal operation with scan_clk toggling: the reference for the release delay
  int normal_ready_edges;

  task automatic test_normal_mode();
    int length;
    bit failed;
    longint late;
    longint early;
    clocks_on = 1;
    edges(4);
    #(PERIOD / 4);
    watch_outputs = 1;
    release_with_access(normal_ready_edges, length, failed);
    if (normal_ready_edges >= 20) error("normal mode: tl_rsp_ready never rose after the reset");
    timed_id_read(length, failed);
    if (failed) error("normal mode: ID read ended with ERROR");
    write_cadence();

    // An access in the first cycle after hresetn rises is held and served. After core_rst_n
    // rises, one sampled at the first or second edge ends with ERROR and one at the third is
    // served.
    after_edge();
    hresetn = 1'b0;
    edges(RESET_EDGES);
    #(PERIOD / 4);
    fork
      hresetn = 1'b1;
      timed_id_read(length, failed);
    join
    if (failed) error("normal mode: access in the first cycle after hresetn rises ended with ERROR");
    write_cadence();
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      core_release_read(edge_number, length, failed);
      if (failed != (edge_number < 3))
        error($sformatf("normal mode: access sampled at edge %0d after core_rst_n rises ended %s", edge_number, failed ? "with ERROR" : "OKAY"));
    end
    expect_reg(REG_TX_CADENCE, CADENCE, 32'hFFFF_FFFF, "normal mode: TX_CADENCE after core resets");

    // the receive path takes its first beat two edges after the one where rx_rst_n rises
    build_host_stream(8'($urandom()));
    receive_trial(12, 7, 0, late);
    receive_trial(0, 14, 7, early);
    if (early < 0) error("normal mode: no init flit with the flag set");
    else if (late != early) error($sformatf("normal mode: flag at edge %0d after a late release of rx_rst_n, %0d expected", late, early));
    $display("bench: normal mode, tl_rsp_ready %0d edges after the release", normal_ready_edges);
  endtask

  // In scan mode the release acts at the first edge: the access in the first cycle is served
  // exactly as a later one, and the core outputs leave reset two edges sooner.
  task automatic test_release_at_once();
    int ready_edges;
    int first_length;
    int later_length;
    bit failed;
    for (int round = 0; round < 2; round++) begin
      release_with_access(ready_edges, first_length, failed);
      if (failed) error("access in the first cycle after core_rst_n and hresetn rise ended with ERROR");
      if (ready_edges != normal_ready_edges - 2)
        error($sformatf("tl_rsp_ready rose %0d edges after the release, %0d in normal mode", ready_edges, normal_ready_edges));
      edges($urandom_range(6));
      timed_id_read(later_length, failed);
      if (failed) error("ID read ended with ERROR");
      if (first_length != later_length)
        error($sformatf("access in the first cycle after the release took %0d edges, a later one %0d", first_length, later_length));
      write_cadence();
    end
    $display("bench: scan mode, tl_rsp_ready %0d edges after the release, ID read %0d edges", ready_edges, later_length);

    // core_rst_n alone, with no ERROR window: accesses sampled at the first, second and third
    // edge after the release are served alike
    for (int edge_number = 1; edge_number <= 3; edge_number++) begin
      core_release_read(edge_number, first_length, failed);
      if (failed) error($sformatf("access sampled at edge %0d after core_rst_n rises ended with ERROR", edge_number));
      if (first_length != later_length)
        error($sformatf("access sampled at edge %0d after core_rst_n rises took %0d edges, %0d expected", edge_number, first_length, later_length));
    end

    // hresetn alone
    after_edge();
    hresetn = 1'b0;
    edges(RESET_EDGES);
    #(PERIOD / 4);
    fork
      hresetn = 1'b1;
      timed_id_read(first_length, failed);
    join
    if (failed) error("access in the first cycle after hresetn rises ended with ERROR");
    if (first_length != later_length) error($sformatf("access in the first cycle after hresetn rises took %0d edges, %0d expected", first_length, later_length));
    write_cadence();
  endtask

  // Host stream of the reset trials: init flits of one exchange, one beat at every edge
  beat_t host_beats[$];
  longint host_first_edge = -1;
  int host_skip = 0;

  always @(negedge bench_clock) begin
    longint position;
    position = edge_count + 1 - host_first_edge + host_skip;
    if (host_first_edge >= 0 && edge_count + 1 >= host_first_edge && position < host_beats.size()) begin
      host_valid <= 1'b1;
      host_lanes <= beat_to_lanes(host_beats[position]);
    end else begin
      host_valid <= 1'b0;
      host_lanes <= '0;
    end
  end

  function void build_host_stream(logic [7:0] number);
    byte unsigned bytes[$];
    flit_t flit;
    beat_t beat;
    flit = control_flit(KIND_INIT, number, 8'd0, 1'b0);
    host_beats.delete();
    for (int count = 0; count < 48; count++)
      for (int index = 0; index < 68; index++) bytes.push_back(flit[8 * index +: 8]);
    while (bytes.size() >= 32) begin
      for (int j = 0; j < 32; j++) beat[8 * j +: 8] = bytes.pop_front();
      host_beats.push_back(beat);
    end
  endfunction

  // flits at the transmit pins, with the edge that launched their first byte
  byte unsigned sent_bytes[$];
  longint sent_start[$];
  longint sent_count = 0;
  longint flagged_edge = -1;

  always @(negedge bench_clock) begin
    if (!core_rst_n) begin
      sent_bytes.delete();
      sent_start.delete();
      sent_count = 0;
    end else if (tx_valid === 1'b1) begin
      beat_t beat;
      beat = lanes_to_beat(tx_lanes);
      for (int j = 0; j < 32; j++) begin
        if ((sent_count + j) % 68 == 0) sent_start.push_back(edge_count);
        sent_bytes.push_back(beat[8 * j +: 8]);
      end
      sent_count += 32;
      while (sent_bytes.size() >= 68) begin
        flit_t flit;
        longint start;
        for (int index = 0; index < 68; index++) flit[8 * index +: 8] = sent_bytes.pop_front();
        start = sent_start.pop_front();
        if (flagged_edge < 0 && crc_good(flit) && classify(flit) == FLIT_INIT && flit_flag(flit)) flagged_edge = start;
      end
    end
  end

  // One trial: the core side leaves reset at edge 0 and the host stream reaches the lanes
  // at edge first_edge, from its beat skip on. rx_rst_n rises before edge rx_edge. Returns
  // the edge at which the block's first init flit with the flag set starts on the wire.
  task automatic receive_trial(int rx_edge, int first_edge, int skip, output longint flagged);
    longint origin;
    after_edge();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    host_first_edge = -1;
    edges(RESET_EDGES);
    #(PERIOD / 4);
    core_rst_n = 1'b1;
    model.registers_reset();
    origin = edge_count + 1;
    host_first_edge = origin + first_edge;
    host_skip = skip;
    flagged_edge = -1;
    if (rx_edge == 0) rx_rst_n = 1'b1;
    else begin
      edges(rx_edge);
      #(PERIOD / 4);
      rx_rst_n = 1'b1;
    end
    for (int waited = 0; waited < 400 && flagged_edge < 0; waited++) edges(1);
    flagged = flagged_edge < 0 ? -1 : flagged_edge - origin;
    host_first_edge = -1;
  endtask

  // A beat at the first edge after rx_rst_n rises is taken and the beats before it are not,
  // so a late release of the receive path must answer our init flits exactly as an early one.
  // The host stream moves against the transmit pattern from trial to trial, so that a delay
  // of one edge in the receive path changes which of our flits carries the flag.
  task automatic test_receive_release();
    longint late;
    longint early;
    int shift;
    shift = $urandom_range(8);
    for (int trial = 0; trial < 9; trial++) begin
      int delay;
      delay = 10 + (shift + trial) % 9;
      build_host_stream(8'($urandom()));
      receive_trial(delay, delay - 5, 0, late);
      receive_trial(0, delay, 5, early);
      if (tl.debug) $display("DEBUG trial %0d: flag at edge %0d late, %0d early", delay, late, early);
      if (early < 0) error($sformatf("no init flit with the flag set, host stream at edge %0d", delay));
      else if (late != early)
        error($sformatf("rx_rst_n released at edge %0d: flag at edge %0d, against %0d with the receive path out of reset", delay, late, early));
    end

    // The first beat of a flit on the lanes at the last edge of the reset is not taken either,
    // so it must not give the receive path a head start.
    for (int trial = 0; trial < 2; trial++) begin
      int delay;
      delay = 10 + (shift + 4 * trial) % 9;
      build_host_stream(8'($urandom()));
      receive_trial(delay, delay - 1, 0, late);
      receive_trial(0, delay, 1, early);
      if (tl.debug) $display("DEBUG trial %0d, one beat in reset: flag at edge %0d late, %0d early", delay, late, early);
      if (early < 0) error($sformatf("no init flit with the flag set, host stream at edge %0d", delay));
      else if (late != early)
        error($sformatf("a beat on the lanes at the last edge of an rx reset changed the flag from edge %0d to %0d", early, late));
    end
  endtask

  task automatic wait_link_up(int limit);
    int waited;
    waited = 0;
    while (!(tl_link_up === 1'b1 && partner.in_run) && waited < limit) begin
      edges(1);
      waited++;
    end
    if (waited >= limit) error("link did not come up");
  endtask

  task automatic quiesce(int limit);
    int waited;
    partner.request_budget = 0;
    partner.hole_percent = 0;
    tl.ready_low_cycles = 0;
    tl.ready_percent = 100;
    waited = 0;
    while (waited < limit) begin
      edges(16);
      waited += 16;
      if (partner.pending_slots.size() == 0 && !partner.replaying && partner.oldest == partner.next_seq && !partner.discarding
          && model.outstanding() == 0 && tl.answers.size() == 0 && tl.out_slots.size() == 0 && !tl.offered
          && model.slots_owed() == 0 && model.expected_verdict == partner.next_seq && tl.groups.size() == 0) break;
    end
    if (waited >= limit)
      error($sformatf("traffic did not drain: %0d outstanding, %0d answers, host %0d of %0d acknowledged",
                      model.outstanding(), tl.answers.size(), partner.oldest, partner.next_seq));
    edges(64);
  endtask

  task automatic traffic(int read_percent);
    partner.all_reads = 0;
    partner.read_percent = read_percent;
    partner.request_budget = -1;
  endtask

  // A register read whose data phase meets the shortest hresetn pulse. The bridge must come
  // out of it clean, so the next accesses are served with the right data.
  task automatic reset_during_read();
    logic [31:0] value;
    bit failed;
    fork
      ahb.transfer(1'b0, REG_RETRY_TIMEOUT, 3'd2, 32'd0, value, failed);
      begin
        edges($urandom_range(3, 1));
        #(PERIOD / 4);
        hresetn = 1'b0;
        edges(RESET_EDGES);
        #(PERIOD / 4);
        hresetn = 1'b1;
      end
    join
    if (!ahb.aborted) error("read not aborted by hresetn");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "after an hresetn pulse");
    expect_reg(REG_RETRY_LIMIT, 32'(model.stored_register(REG_RETRY_LIMIT)), 32'hFFFF_FFFF, "after an hresetn pulse");
    write_cadence();
  endtask

  // Link traffic on scan_clk, and the shortest pulse of each reset in the middle of it
  task automatic test_traffic();
    int base;
    int restarts;
    logic [31:0] value;
    after_edge();
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    hresetn = 1'b0;
    use_partner = 1;
    partner.start_cadence_check();
    partner.send_enable = 1;
    partner.hole_percent = 10;
    tl.latency_min = 10;
    tl.latency_max = 40;
    edges(RESET_EDGES);
    #(PERIOD / 4);
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    hresetn = 1'b1;
    model.registers_reset();
    partner.reset_grace = 1;
    tl.reset_grace = 1;
    write_cadence();
    wait_link_up(1000);
    expect_reg(REG_STATUS, 32'h5, 32'h707, "link up");
    reg_write(REG_RETRY_TIMEOUT, 32'd300);
    reg_write(REG_RETRY_LIMIT, 32'd5);
    reg_write(REG_EB_THRESHOLD, 32'd30);
    traffic(50);
    edges(600);

    // rx_rst_n: one realignment and one retry request, the link stays up
    for (int round = 0; round < 2; round++) begin
      base = partner.retry_flits_seen;
      restarts = tl.link_down_count;
      after_edge();
      rx_rst_n = 1'b0;
      edges(RESET_EDGES);
      #(PERIOD / 4);
      rx_rst_n = 1'b1;
      edges(300);
      if (partner.retry_flits_seen == base) error("rx reset cost no retry request");
      if (tl.link_down_count != restarts) error("rx reset took the link down");
    end

    // hresetn in the data phase of a read, twice, so that both parities of the handshake
    // toggles meet it
    reg_read(REG_ID, value);
    reset_during_read();
    reg_write(REG_EB_THRESHOLD, 32'd31);
    reset_during_read();

    // hresetn between accesses, after an odd number of them since the last one. The last
    // access cleared CRC_ERRORS, and the bridge must not carry it out again.
    reg_write(REG_CRC_ERRORS, 32'd0);
    base = partner.damaged_at_pins;
    partner.inject_damage = DAMAGE_CRC;
    partner.inject_count[FLIT_PROTOCOL] = 2;
    edges(300);
    after_edge();
    hresetn = 1'b0;
    edges(RESET_EDGES);
    #(PERIOD / 4);
    hresetn = 1'b1;
    expect_reg(REG_CRC_ERRORS, 32'(partner.damaged_at_pins - base), 32'hFFFF_FFFF, "CRC_ERRORS after an hresetn pulse");
    expect_reg(REG_STATUS, 32'h800, 32'h800, "crc_error after an hresetn pulse");
    write_cadence();

    // core_rst_n: the core outputs clear at the first edge in reset and tl_rsp_ready rises at
    // the first edge out of it
    restarts = partner.init_entries;
    after_edge();
    core_rst_n = 1'b0;
    @(posedge bench_clock);
    @(negedge bench_clock);
    if (tx_valid !== 1'b0 || tx_lanes !== '0 || tl_req_valid !== 1'b0 || tl_verdict_valid !== 1'b0 || tl_rsp_ready !== 1'b0 || tl_link_up !== 1'b0)
      error("core outputs active after the first edge of a core reset");
    edges(RESET_EDGES - 1);
    #(PERIOD / 4);
    core_rst_n = 1'b1;
    model.registers_reset();
    @(posedge bench_clock);
    @(negedge bench_clock);
    if (tl_rsp_ready !== 1'b1) error("tl_rsp_ready low after the first edge out of a core reset");
    wait_link_up(1000);
    if (partner.init_entries == restarts) error("no init exchange after a core reset");
    expect_reg(REG_RETRY_LIMIT, 32'd4, 32'hFFFF_FFFF, "after a core reset");
    expect_reg(REG_STATUS, 32'h0, 32'h800, "crc_error after a core reset");
    expect_reg(REG_TX_CADENCE, CADENCE, 32'hFFFF_FFFF, "TX_CADENCE after a core reset");
    traffic(50);
    edges(600);
    quiesce(3000);
    expect_reg(REG_TRACKER_COUNT, 32'd0, 32'hFFFF_FFFF, "tracker count");
    expect_reg(REG_STATUS, 32'h5, 32'h707, "status");
    expect_reg(REG_SEQ_STATE, {8'd0, partner.expected, partner.expected, partner.next_seq}, 32'hFFFF_FFFF, "sequence state");
    if (tl.good_count == 0 || partner.first_sends == 0) error("no traffic in scan mode");
  endtask

  // A write of 1 to STATUS[11] served in the cycle in which a bad flit sets it. On one clock
  // the cycle that serves an access and the one that counts a flit lie a fixed number of
  // edges after the access starts and after the flit reaches the pins. A read started at
  // some edge sees every flit counted before it, so a write started at the same edge must
  // keep every flit that the read missed, or that flit is lost. Over the sweep one of the
  // two must see each flit, and the sweep must cross from one to the other.
  task automatic test_clear_race();
    logic [31:0] value;
    int base;
    bit read_saw[int];
    bit write_kept[int];
    bit crossed_read;
    bit crossed_write;
    for (int delay = 0; delay < 20; delay++) begin
      for (int write = 0; write < 2; write++) begin
        reg_write(REG_STATUS, 32'h800);
        expect_reg(REG_STATUS, 32'h0, 32'h800, "crc_error before a trial");
        base = partner.damaged_at_pins;
        partner.inject_damage = DAMAGE_CRC;
        partner.inject_count[FLIT_IDLE] = 1;
        while (partner.damaged_at_pins == base) edges(1);
        edges(delay);
        if (write) reg_write(REG_STATUS, 32'h800);
        else begin
          reg_read(REG_STATUS, value);
          read_saw[delay] = value[11];
        end
        edges(80);
        reg_read(REG_STATUS, value);
        if (write) write_kept[delay] = value[11];
        else if (!value[11]) error($sformatf("trial %0d: bad flit did not set crc_error", delay));
      end
      if (tl.debug) $display("DEBUG trial %0d: read saw %0b, write kept %0b", delay, read_saw[delay], write_kept[delay]);
      if (read_saw[delay] == write_kept[delay])
        error($sformatf("a bad flit %0d edges before the access: read saw %0b and a write of 1 kept %0b", delay, read_saw[delay], write_kept[delay]));
      if (read_saw[delay]) crossed_read = 1;
      if (write_kept[delay]) crossed_write = 1;
    end
    if (!crossed_read || !crossed_write) error("the sweep did not cross the cycle in which the access is served");
    reg_write(REG_STATUS, 32'h900);
    expect_reg(REG_STATUS, 32'h5, 32'hFFFF_FFFF, "after the race trials");
  endtask

  task automatic run_test();
    test_normal_mode();
    set_mode(1);
    test_release_at_once();
    test_receive_release();
    test_traffic();
    test_clear_race();
    finish();
  endtask

  task automatic finish();
    int errors;
    if (finished) return;
    finished = 1;
    errors = total_errors();
    $display("bench: scan mode seed %0d ended at %0.1f ns, %0d edges, %0d errors", seed, $realtime, edge_count, errors);
    $display("bench: host sent %0d protocol flits, block accepted %0d (%0d bad verdicts), block sent %0d, retries %0d from the block, %0d from the host",
             partner.protocol_sent, tl.good_count, tl.bad_count, partner.first_sends, partner.retry_flits_seen, partner.retries_sent);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  task automatic watchdog();
    #(200000.0);
    error("watchdog: still running after 200 us");
    finish();
  endtask

endmodule
