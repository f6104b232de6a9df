related_clocks = [["clk", "aclk"]]

# MACROS
[[macro]]
name = "fakeram7_256x32"
model = ["tb/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "core reset, asynchronous at the pin, into a two-flop synchronizer in clk; the AXI side samples its synchronized state in aclk, a timed crossing between related clocks"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
reason = "AXI reset, asynchronous at the pin; two-flop synchronizer in aclk"

# LATENCY, ABANDON AND VALUE CASES
# The bench takes twelve runs, the locked cases, so the cases on the worst layouts found for the
# two step latencies, on abandons during a factor and on the smallest exponents run as a second
# set of the same bench, for coverage and mutants.
[[extra_bench]]
top = "ifs_tb"
files = ["tb/fakeram7_256x32.sv", "tb/ICGx1_ASAP7_75t_R.sv", "tb/TIEHIx1_ASAP7_75t_R.sv",
         "tb/TIELOx1_ASAP7_75t_R.sv", "tb/ifs_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+case=latency_rings", "+case=latency_pairs", "+case=latency_gaps", "+case=latency_lanes",
            "+case=latency_elements", "+case=latency_draws", "+case=latency_own_tiles", "+case=abandon",
            "+case=collect_abandons", "+case=tiny_values"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched during layout"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "resets are synchronous and no clock passes a mux, so no logic needs the test mode; the port stays for the chip's test controller"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register interface ignores the AXI protection bits, as the interface note states"

[power]
mode = "func"
