# Port-quad partition settings shared by the frozen design and the ECO

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The level-0 and level-1 table SRAMs, used by the top's RTL in the bench
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Partition port budgets, outside share of the period, one set for all four
# placements

# Clock pin, driven by the top's clock tree
[[timing.port]]
name = "clk"
driver = "sg13g2_buf_4"
load_ff = 10

# Lookup result from the top's result register
[[timing.port]]
name = "lkr*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Header interface, through the top's west strip
[[timing.port]]
name = "hdr*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Dequeue interface, across the top's spine
[[timing.port]]
name = "deq*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Discard interface, across the top's spine
[[timing.port]]
name = "dsc*"
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Timebase broadcast
[[timing.port]]
name = "tb_time*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Register bus
[[timing.port]]
name = "cfg*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Core reset, already synchronized at the top
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan chains, timed in shift mode
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# The register bus carries whole 32-bit words, and the partition's widest
# register field is 14 bits
[[allow]]
what = "unread_input"
names = ["cfg_req_wdata[14]", "cfg_req_wdata[15]", "cfg_req_wdata[16]", "cfg_req_wdata[17]",
  "cfg_req_wdata[18]", "cfg_req_wdata[19]", "cfg_req_wdata[20]", "cfg_req_wdata[21]",
  "cfg_req_wdata[22]", "cfg_req_wdata[23]", "cfg_req_wdata[24]", "cfg_req_wdata[25]",
  "cfg_req_wdata[26]", "cfg_req_wdata[27]", "cfg_req_wdata[28]", "cfg_req_wdata[29]",
  "cfg_req_wdata[30]", "cfg_req_wdata[31]"]
reason = "partition registers use write data bits 13:0 at most, so bits 31:14 of the 32-bit register bus are not stored"

# Workload power from the point where 512 of the run's 1,280 table writes
# are left, so that the window holds the writes and the traffic that the
# workload held when the power targets were set, in release 1.3
[power]
from_ns = "power_window_ns"
