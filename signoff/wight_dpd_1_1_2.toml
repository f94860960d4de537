# Release 1.1.2
include = "signoff/wight_dpd.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/wight_dpd/1_synth.v"
odb = "build/wight_dpd/7_final.odb"
gds = "build/wight_dpd/7_final.gds"

# Sign-off modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros with the project's behavioral models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in before placement and the chains are stitched by placement"
# Clock and reset pins
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "pclk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "presetn"
driver = "BUFx2_ASAP7_75t_R"

# Scan pins, a fifth of their clock period outside the block
[[timing.port]]
name = "scan_*"
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# Functional pins keep their budgets in shift mode
[[timing.port]]
name = "sample_in*"
modes = ["shift"]
input_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "dac_out*"
modes = ["shift"]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "obs_in*"
modes = ["shift"]
input_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8.0

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset pin reaches only the first stage of its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "the APB reset pin reaches only the first stage of its two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.cross_request", "u_regs.cross_ack", "u_regs.irq", "u_regs.core_ready"]
reason = "four-phase request and acknowledge, the interrupt level and the core's reset status, each through two flip-flops"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.cross_addr", "u_bridge.cross_write", "u_bridge.cross_wdata"]
reason = "held by the bridge from before the request rises until the acknowledge returns, and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata", "u_regs.cross_error"]
reason = "loaded by the core a cycle before its acknowledge rises and held while it is high, and taken by the bridge only after the synchronized acknowledge"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so the byte address bits are ignored, and the bridge starts an access on apb_psel and ends it with apb_pready, which the master samples only in the access phase"
