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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["tap_trst_n"]
reason = "TAP reset is asynchronous to the core clock and is only used in the tck domain"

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
