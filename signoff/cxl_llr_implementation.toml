# cxl_llr bench, crossings and ports, the same for every configuration

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x21"
model = ["tb/macros/fakeram7_64x21.sv"]

# scan mode: every domain on scan_clk, resets driven as data
[[extra_bench]]
top = "cxl_llr_scan_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tb/cxl_llr_scan_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1", "+seed=2"]

[[crossing]]
scheme = "synchroniser"
from = ["elastic_buffer.write_gray", "elastic_buffer.read_gray"]
reason = "elastic-buffer Gray pointers, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["ahb_slave.request_toggle", "registers.acknowledge_toggle"]
reason = "register bridge request and acknowledge toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["ahb_slave.access_index", "ahb_slave.access_write", "ahb_slave.access_write_data"]
reason = "access held on the hclk side while the toggles differ, read once the request toggle has crossed"

[[crossing]]
scheme = "qualified"
from = ["registers.access_read_data"]
reason = "read data held on the core side until the acknowledge toggle has crossed back"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n", "hresetn"]
modes = ["func"]
reason = "outside resets, asserted at once and released through the reset synchronizers"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "rx_rst_n", "hresetn"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives the resets as data"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]",
         "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]",
         "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
         "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a writable bit above 15, and SEQ and NONSEQ transfers are served alike"

[[timing.port]]
name = ["core_clk", "rx_clk", "hclk", "scan_clk", "core_rst_n", "rx_rst_n", "hresetn", "scan_mode", "scan_en", "scan_in*"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
load_ff = 4

[[timing.port]]
name = "tx_clk"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
