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

# Response beats at the INIT to RUN boundary, the sweep of every change of
# link state (one run for the responses and one for the host's flits, acks
# and retries at each change), and the cancelled lines answered inside INIT
[[extra_bench]]
top = "rsp_boundary_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/rsp_boundary_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

[[extra_bench]]
top = "init_lines_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/init_lines_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]

[[extra_bench]]
top = "link_sweep_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/link_sweep_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+change=to_run_echo", "+change=to_run_echo +part=link", "+change=to_run_arrival",
            "+change=to_run_arrival +part=link", "+change=to_init", "+change=to_init +part=link",
            "+change=reset_start", "+change=reset_start +part=link", "+change=reset_end", "+change=reset_end +part=link"]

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

# A partner that restarts in RUN with every kind of init flit, and long
# stalls of the request path at the top values of EB_THRESHOLD.
# tests/align_malformed_tb.sv is not listed: it sets the exchange number,
# which has no reset, by a force on the RTL's hierarchy, and sign-off's mutant
# runs read the RTL flattened, where that path does not exist. make test and
# make signoff run it (make receive-benches).
[[extra_bench]]
top = "partner_restart_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/partner_restart_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=restart_after", "+case=restart_before", "+case=wrong_ack_after", "+case=wrong_ack_before", "+case=controls"]

[[extra_bench]]
top = "eb_threshold_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/eb_threshold_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+thresholds=63", "+thresholds=62", "+thresholds=61", "+thresholds=60", "+thresholds=58,48,40,20,0"]

# The line rule over every message opcode: pass-through headers of every
# opcode in every slot, each followed by a header, and a data chunk after a
# header of every opcode that opens no line
[[extra_bench]]
top = "line_opcode_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/line_opcode_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=headers", "+case=chunks"]

# The verdict port across a fall of the link: verdicts owed at the fall, a
# beat waiting at the port across the fall and the next rise, and new traffic
# right after the rise
[[extra_bench]]
top = "verdict_fall_tb"
files = ["tb/cxl_llr_tb_pkg.sv", "model/cxl_llr_ref.sv", "tb/cxl_llr_partner.sv", "tb/cxl_llr_tl_model.sv",
         "tb/cxl_llr_ahb_master.sv", "tests/verdict_fall_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=stall", "+case=sweep", "+case=meet", "+case=full"]
