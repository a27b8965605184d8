{
  "top": "cxl_llr",
  "files": [
    "rtl/cxl_llr_pkg.sv",
    "rtl/cxl_llr_sync.sv",
    "rtl/cxl_llr_reset_sync.sv",
    "rtl/cxl_llr_clock_gate.sv",
    "rtl/cxl_llr_clock_mux.sv",
    "rtl/cxl_llr_tx_clock.sv",
    "rtl/cxl_llr_eb_ram.sv",
    "rtl/cxl_llr_tracker_ram.sv",
    "rtl/cxl_llr_replay_ram.sv",
    "rtl/cxl_llr_lane_capture.sv",
    "rtl/cxl_llr_elastic_buffer.sv",
    "rtl/cxl_llr_flit_assembler.sv",
    "rtl/cxl_llr_rx_crc.sv",
    "rtl/cxl_llr_slot_unpacker.sv",
    "rtl/cxl_llr_request_port.sv",
    "rtl/cxl_llr_tracker.sv",
    "rtl/cxl_llr_seq_controller.sv",
    "rtl/cxl_llr_packer.sv",
    "rtl/cxl_llr_tx_select.sv",
    "rtl/cxl_llr_replay_buffer.sv",
    "rtl/cxl_llr_tx_crc.sv",
    "rtl/cxl_llr_tx_gearbox.sv",
    "rtl/cxl_llr_tx_launch.sv",
    "rtl/cxl_llr_ahb_slave.sv",
    "rtl/cxl_llr_registers.sv",
    "rtl/cxl_llr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "rx_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "hclk", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "scan_clk", "period_ns": null, "target_ns": 5.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst_n", "active": "low", "sync": false},
    {"port": "hresetn", "active": "low", "sync": false}
  ],
  "bench": {"top": "cxl_llr_tb",
            "files": ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
                      "tb/cxl_llr_ahb_master.sv", "tb/cxl_llr_tb.sv"],
            "inc": [], "data": [], "seconds": 5, "timescale": "1ns/1ps",
            "plusargs": ["+test=workload", "+test=crc", "+test=crc +seed=2", "+test=backpressure", "+test=backpressure +seed=3",
                         "+test=allread", "+test=duplicates", "+test=registers", "+test=resets", "+test=resets +seed=5",
                         "+test=init", "+test=overflow"]},
  "spec": "doc/plan.rst",
  "model": "model/cxl_llr_ref.sv",
  "macros": ["fakeregfile_64x64", "fakeregfile_128x64", "fakeram7_64x256", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
