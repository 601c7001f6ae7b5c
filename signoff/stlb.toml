include = "signoff/stlb.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/stlb/1_synth.v"
odb = "build/stlb/6_final.odb"
gds = "build/stlb/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/stlb/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/stlb/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/stlb/sdc/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/stlb/sdc/mbist.sdc"]

# PORTS
# Every input is driven by a BUFx2 and every output drives 4 fF, as the interface note states.
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# The reset, AXI phase and scan ports take 40% of the core cycle, as the L1 ports.
[[timing.port]]
name = ["rst_n", "clk_axi_en", "scan_*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["rst_n", "clk_axi_en", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x128"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are stitched into 16 chains after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock or root gate branch to another, placed by the stitching after global placement"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register block answers only OKAY (00) and SLVERR (10), as the interface note states, so the low response bit is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word at an aligned address, and the byte offset within the word is ignored, as the interface note states"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done_q", "u_mbist.fail_q", "u_mbist.pass_q", "u_mbist.running_q", "u_tap.run_q"]
reason = "BIST status bits enter two-flop synchronizers in the TAP, and the run request one in the core; each bit is held for many cycles of the receiving clock, and the status is read at least three TCK cycles after it changes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through stlb_reset_sync"

# POWER
[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# Bumps stand on a 50 um array from (25, 25) um, VDD and VSS alternating along both axes. Each
# bump's 16 um pad lands on the two M9 straps of its own net under it (centres 1.5 and 4.5 um
# east of the bump for VDD, west for VSS), so it feeds each strap at seven points 2.4 um apart
# along the pad, up to the core's top edge.
sources.VDD = [
    ["M9", 26.5, 17.8], ["M9", 26.5, 20.2], ["M9", 26.5, 22.6], ["M9", 26.5, 25.0], ["M9", 26.5, 27.4], ["M9", 26.5, 29.8], ["M9", 26.5, 32.2],
    ["M9", 29.5, 17.8], ["M9", 29.5, 20.2], ["M9", 29.5, 22.6], ["M9", 29.5, 25.0], ["M9", 29.5, 27.4], ["M9", 29.5, 29.8], ["M9", 29.5, 32.2],
    ["M9", 26.5, 117.8], ["M9", 26.5, 120.2], ["M9", 26.5, 122.6], ["M9", 26.5, 125.0], ["M9", 26.5, 127.4], ["M9", 26.5, 129.8], ["M9", 26.5, 132.2],
    ["M9", 29.5, 117.8], ["M9", 29.5, 120.2], ["M9", 29.5, 122.6], ["M9", 29.5, 125.0], ["M9", 29.5, 127.4], ["M9", 29.5, 129.8], ["M9", 29.5, 132.2],
    ["M9", 76.5, 67.8], ["M9", 76.5, 70.2], ["M9", 76.5, 72.6], ["M9", 76.5, 75.0], ["M9", 76.5, 77.4], ["M9", 76.5, 79.8], ["M9", 76.5, 82.2],
    ["M9", 79.5, 67.8], ["M9", 79.5, 70.2], ["M9", 79.5, 72.6], ["M9", 79.5, 75.0], ["M9", 79.5, 77.4], ["M9", 79.5, 79.8], ["M9", 79.5, 82.2],
    ["M9", 76.5, 167.8], ["M9", 76.5, 170.2], ["M9", 76.5, 172.6], ["M9", 76.5, 175.0], ["M9", 76.5, 177.4],
    ["M9", 79.5, 167.8], ["M9", 79.5, 170.2], ["M9", 79.5, 172.6], ["M9", 79.5, 175.0], ["M9", 79.5, 177.4],
    ["M9", 126.5, 17.8], ["M9", 126.5, 20.2], ["M9", 126.5, 22.6], ["M9", 126.5, 25.0], ["M9", 126.5, 27.4], ["M9", 126.5, 29.8], ["M9", 126.5, 32.2],
    ["M9", 129.5, 17.8], ["M9", 129.5, 20.2], ["M9", 129.5, 22.6], ["M9", 129.5, 25.0], ["M9", 129.5, 27.4], ["M9", 129.5, 29.8], ["M9", 129.5, 32.2],
    ["M9", 126.5, 117.8], ["M9", 126.5, 120.2], ["M9", 126.5, 122.6], ["M9", 126.5, 125.0], ["M9", 126.5, 127.4], ["M9", 126.5, 129.8], ["M9", 126.5, 132.2],
    ["M9", 129.5, 117.8], ["M9", 129.5, 120.2], ["M9", 129.5, 122.6], ["M9", 129.5, 125.0], ["M9", 129.5, 127.4], ["M9", 129.5, 129.8], ["M9", 129.5, 132.2],
    ["M9", 176.5, 67.8], ["M9", 176.5, 70.2], ["M9", 176.5, 72.6], ["M9", 176.5, 75.0], ["M9", 176.5, 77.4], ["M9", 176.5, 79.8], ["M9", 176.5, 82.2],
    ["M9", 179.5, 67.8], ["M9", 179.5, 70.2], ["M9", 179.5, 72.6], ["M9", 179.5, 75.0], ["M9", 179.5, 77.4], ["M9", 179.5, 79.8], ["M9", 179.5, 82.2],
    ["M9", 176.5, 167.8], ["M9", 176.5, 170.2], ["M9", 176.5, 172.6], ["M9", 176.5, 175.0], ["M9", 176.5, 177.4],
    ["M9", 179.5, 167.8], ["M9", 179.5, 170.2], ["M9", 179.5, 172.6], ["M9", 179.5, 175.0], ["M9", 179.5, 177.4],
    ["M9", 226.5, 17.8], ["M9", 226.5, 20.2], ["M9", 226.5, 22.6], ["M9", 226.5, 25.0], ["M9", 226.5, 27.4], ["M9", 226.5, 29.8], ["M9", 226.5, 32.2],
    ["M9", 229.5, 17.8], ["M9", 229.5, 20.2], ["M9", 229.5, 22.6], ["M9", 229.5, 25.0], ["M9", 229.5, 27.4], ["M9", 229.5, 29.8], ["M9", 229.5, 32.2],
    ["M9", 226.5, 117.8], ["M9", 226.5, 120.2], ["M9", 226.5, 122.6], ["M9", 226.5, 125.0], ["M9", 226.5, 127.4], ["M9", 226.5, 129.8], ["M9", 226.5, 132.2],
    ["M9", 229.5, 117.8], ["M9", 229.5, 120.2], ["M9", 229.5, 122.6], ["M9", 229.5, 125.0], ["M9", 229.5, 127.4], ["M9", 229.5, 129.8], ["M9", 229.5, 132.2],
]
sources.VSS = [
    ["M9", 20.5, 67.8], ["M9", 20.5, 70.2], ["M9", 20.5, 72.6], ["M9", 20.5, 75.0], ["M9", 20.5, 77.4], ["M9", 20.5, 79.8], ["M9", 20.5, 82.2],
    ["M9", 23.5, 67.8], ["M9", 23.5, 70.2], ["M9", 23.5, 72.6], ["M9", 23.5, 75.0], ["M9", 23.5, 77.4], ["M9", 23.5, 79.8], ["M9", 23.5, 82.2],
    ["M9", 20.5, 167.8], ["M9", 20.5, 170.2], ["M9", 20.5, 172.6], ["M9", 20.5, 175.0], ["M9", 20.5, 177.4],
    ["M9", 23.5, 167.8], ["M9", 23.5, 170.2], ["M9", 23.5, 172.6], ["M9", 23.5, 175.0], ["M9", 23.5, 177.4],
    ["M9", 70.5, 17.8], ["M9", 70.5, 20.2], ["M9", 70.5, 22.6], ["M9", 70.5, 25.0], ["M9", 70.5, 27.4], ["M9", 70.5, 29.8], ["M9", 70.5, 32.2],
    ["M9", 73.5, 17.8], ["M9", 73.5, 20.2], ["M9", 73.5, 22.6], ["M9", 73.5, 25.0], ["M9", 73.5, 27.4], ["M9", 73.5, 29.8], ["M9", 73.5, 32.2],
    ["M9", 70.5, 117.8], ["M9", 70.5, 120.2], ["M9", 70.5, 122.6], ["M9", 70.5, 125.0], ["M9", 70.5, 127.4], ["M9", 70.5, 129.8], ["M9", 70.5, 132.2],
    ["M9", 73.5, 117.8], ["M9", 73.5, 120.2], ["M9", 73.5, 122.6], ["M9", 73.5, 125.0], ["M9", 73.5, 127.4], ["M9", 73.5, 129.8], ["M9", 73.5, 132.2],
    ["M9", 120.5, 67.8], ["M9", 120.5, 70.2], ["M9", 120.5, 72.6], ["M9", 120.5, 75.0], ["M9", 120.5, 77.4], ["M9", 120.5, 79.8], ["M9", 120.5, 82.2],
    ["M9", 123.5, 67.8], ["M9", 123.5, 70.2], ["M9", 123.5, 72.6], ["M9", 123.5, 75.0], ["M9", 123.5, 77.4], ["M9", 123.5, 79.8], ["M9", 123.5, 82.2],
    ["M9", 120.5, 167.8], ["M9", 120.5, 170.2], ["M9", 120.5, 172.6], ["M9", 120.5, 175.0], ["M9", 120.5, 177.4],
    ["M9", 123.5, 167.8], ["M9", 123.5, 170.2], ["M9", 123.5, 172.6], ["M9", 123.5, 175.0], ["M9", 123.5, 177.4],
    ["M9", 170.5, 17.8], ["M9", 170.5, 20.2], ["M9", 170.5, 22.6], ["M9", 170.5, 25.0], ["M9", 170.5, 27.4], ["M9", 170.5, 29.8], ["M9", 170.5, 32.2],
    ["M9", 173.5, 17.8], ["M9", 173.5, 20.2], ["M9", 173.5, 22.6], ["M9", 173.5, 25.0], ["M9", 173.5, 27.4], ["M9", 173.5, 29.8], ["M9", 173.5, 32.2],
    ["M9", 170.5, 117.8], ["M9", 170.5, 120.2], ["M9", 170.5, 122.6], ["M9", 170.5, 125.0], ["M9", 170.5, 127.4], ["M9", 170.5, 129.8], ["M9", 170.5, 132.2],
    ["M9", 173.5, 117.8], ["M9", 173.5, 120.2], ["M9", 173.5, 122.6], ["M9", 173.5, 125.0], ["M9", 173.5, 127.4], ["M9", 173.5, 129.8], ["M9", 173.5, 132.2],
    ["M9", 220.5, 67.8], ["M9", 220.5, 70.2], ["M9", 220.5, 72.6], ["M9", 220.5, 75.0], ["M9", 220.5, 77.4], ["M9", 220.5, 79.8], ["M9", 220.5, 82.2],
    ["M9", 223.5, 67.8], ["M9", 223.5, 70.2], ["M9", 223.5, 72.6], ["M9", 223.5, 75.0], ["M9", 223.5, 77.4], ["M9", 223.5, 79.8], ["M9", 223.5, 82.2],
    ["M9", 220.5, 167.8], ["M9", 220.5, 170.2], ["M9", 220.5, 172.6], ["M9", 220.5, 175.0], ["M9", 220.5, 177.4],
    ["M9", 223.5, 167.8], ["M9", 223.5, 170.2], ["M9", 223.5, 172.6], ["M9", 223.5, 175.0], ["M9", 223.5, 177.4],
]
