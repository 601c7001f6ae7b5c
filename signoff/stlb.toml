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
# bump's 16 um pad lands on the M9 strap of its own net under it, so it feeds that strap at seven
# points 2.4 um apart along the pad, up to the core's top edge.
sources.VDD = [
    ["M9", 28.2, 17.8], ["M9", 28.2, 20.2], ["M9", 28.2, 22.6], ["M9", 28.2, 25.0], ["M9", 28.2, 27.4], ["M9", 28.2, 29.8], ["M9", 28.2, 32.2],
    ["M9", 28.2, 117.8], ["M9", 28.2, 120.2], ["M9", 28.2, 122.6], ["M9", 28.2, 125.0], ["M9", 28.2, 127.4], ["M9", 28.2, 129.8], ["M9", 28.2, 132.2],
    ["M9", 78.2, 67.8], ["M9", 78.2, 70.2], ["M9", 78.2, 72.6], ["M9", 78.2, 75.0], ["M9", 78.2, 77.4], ["M9", 78.2, 79.8], ["M9", 78.2, 82.2],
    ["M9", 78.2, 167.8], ["M9", 78.2, 170.2], ["M9", 78.2, 172.6], ["M9", 78.2, 175.0], ["M9", 78.2, 177.4],
    ["M9", 128.2, 17.8], ["M9", 128.2, 20.2], ["M9", 128.2, 22.6], ["M9", 128.2, 25.0], ["M9", 128.2, 27.4], ["M9", 128.2, 29.8], ["M9", 128.2, 32.2],
    ["M9", 128.2, 117.8], ["M9", 128.2, 120.2], ["M9", 128.2, 122.6], ["M9", 128.2, 125.0], ["M9", 128.2, 127.4], ["M9", 128.2, 129.8], ["M9", 128.2, 132.2],
    ["M9", 178.2, 67.8], ["M9", 178.2, 70.2], ["M9", 178.2, 72.6], ["M9", 178.2, 75.0], ["M9", 178.2, 77.4], ["M9", 178.2, 79.8], ["M9", 178.2, 82.2],
    ["M9", 178.2, 167.8], ["M9", 178.2, 170.2], ["M9", 178.2, 172.6], ["M9", 178.2, 175.0], ["M9", 178.2, 177.4],
    ["M9", 228.2, 17.8], ["M9", 228.2, 20.2], ["M9", 228.2, 22.6], ["M9", 228.2, 25.0], ["M9", 228.2, 27.4], ["M9", 228.2, 29.8], ["M9", 228.2, 32.2],
    ["M9", 228.2, 117.8], ["M9", 228.2, 120.2], ["M9", 228.2, 122.6], ["M9", 228.2, 125.0], ["M9", 228.2, 127.4], ["M9", 228.2, 129.8], ["M9", 228.2, 132.2],
]
sources.VSS = [
    ["M9", 20.2, 67.8], ["M9", 20.2, 70.2], ["M9", 20.2, 72.6], ["M9", 20.2, 75.0], ["M9", 20.2, 77.4], ["M9", 20.2, 79.8], ["M9", 20.2, 82.2],
    ["M9", 20.2, 167.8], ["M9", 20.2, 170.2], ["M9", 20.2, 172.6], ["M9", 20.2, 175.0], ["M9", 20.2, 177.4],
    ["M9", 70.2, 17.8], ["M9", 70.2, 20.2], ["M9", 70.2, 22.6], ["M9", 70.2, 25.0], ["M9", 70.2, 27.4], ["M9", 70.2, 29.8], ["M9", 70.2, 32.2],
    ["M9", 70.2, 117.8], ["M9", 70.2, 120.2], ["M9", 70.2, 122.6], ["M9", 70.2, 125.0], ["M9", 70.2, 127.4], ["M9", 70.2, 129.8], ["M9", 70.2, 132.2],
    ["M9", 120.2, 67.8], ["M9", 120.2, 70.2], ["M9", 120.2, 72.6], ["M9", 120.2, 75.0], ["M9", 120.2, 77.4], ["M9", 120.2, 79.8], ["M9", 120.2, 82.2],
    ["M9", 120.2, 167.8], ["M9", 120.2, 170.2], ["M9", 120.2, 172.6], ["M9", 120.2, 175.0], ["M9", 120.2, 177.4],
    ["M9", 170.2, 17.8], ["M9", 170.2, 20.2], ["M9", 170.2, 22.6], ["M9", 170.2, 25.0], ["M9", 170.2, 27.4], ["M9", 170.2, 29.8], ["M9", 170.2, 32.2],
    ["M9", 170.2, 117.8], ["M9", 170.2, 120.2], ["M9", 170.2, 122.6], ["M9", 170.2, 125.0], ["M9", 170.2, 127.4], ["M9", 170.2, 129.8], ["M9", 170.2, 132.2],
    ["M9", 220.2, 67.8], ["M9", 220.2, 70.2], ["M9", 220.2, 72.6], ["M9", 220.2, 75.0], ["M9", 220.2, 77.4], ["M9", 220.2, 79.8], ["M9", 220.2, 82.2],
    ["M9", 220.2, 167.8], ["M9", 220.2, 170.2], ["M9", 220.2, 172.6], ["M9", 220.2, 175.0], ["M9", 220.2, 177.4],
]
