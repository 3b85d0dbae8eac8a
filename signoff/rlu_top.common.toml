# Top level settings shared by the frozen design and the ECO

# axi_clk is clk divided by two outside, with coincident rising edges, and
# the constraints time the two together
related_clocks = [["clk", "axi_clk"]]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Clock and reset pins, driven from the chip's clock and reset logic
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "axi_clk"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains, from the tester at 25 MHz
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"
load_ff = 10

# The same budget during scan shift
[[timing.port]]
name = "hdr*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_4"
load_ff = 10

# The same budget during scan shift
[[timing.port]]
name = "deq*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# The same budget during scan shift
[[timing.port]]
name = "dsc*"
modes = ["shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

# The same budget during scan shift
[[timing.port]]
name = "rbus*"
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_4"
load_ff = 10

# The same budget during scan shift
[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Reset pins, each synchronized for assertion and release in its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only its two-stage synchronizer, u_core_reset on clk and u_axi_reset on axi_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "in test mode the synchronizers are bypassed, so that the tester drives the resets of the flops directly"

# Response codes are OKAY (0) and SLVERR (2) only
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers with OKAY or SLVERR alone, both of which have bit 0 low; AXI4-Lite has no EXOKAY and the design decodes no address as DECERR"

# Workload power from the point where 512 of the run's 1,280 table writes
# are left, so that the window holds the writes and the traffic that the
# workload held when the power targets were set, in release 1.3
[power]
from_ns = "power_window_ns"
