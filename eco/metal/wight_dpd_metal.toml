include = "signoff/wight_dpd.limits.toml"
name = "wight_dpd-metal"
design = "build/metal/src/design.json"
patience = 4

# Release 1.2: the metal-only ECO on release 1.1.1's final database
[files]
synth = "build/metal/1_synth.v"
odb = "build/metal/7_final.odb"
gds = "build/metal/7_final.gds"

# Base layers kept from release 1.1.1
[frozen]
start = "build/patch/7_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
# The spare flip-flops that hold the new registers join the tree's sinks,
# and u_solver.work_we moves to a leaf net of its own tree
except = ["spare_09_flop_1", "spare_15_flop_1", "u_solver.work_we*"]
reason = "release 1.2 is a metal-only change on the spare cells of release 1.1.1, which keeps its cells, fill, ports, pins, outline and clock tree; the two spare flip-flops that hold the narrowband switch and its START copy get their clock pins on leaf nets of their trees, and the work_we register's clock pin moves from a trunk net to the nearest leaf net"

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
reason = "loaded by the core no later than the edge that raises its acknowledge and held while it is high, and taken by the bridge only after the synchronized acknowledge"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable"]
reason = "registers are word aligned, so the byte address bits are ignored, and the bridge starts an access on apb_psel and ends it with apb_pready, which the master samples only in the access phase"

# Targets against release 1.1.1: slack in both modes at most 5 ps below it at
# every corner, so each mode's WNS is too, and power within 1%. Release
# 1.1.1's figures come from its timing and power sign-off on a development
# build of the ECO stages from run 10's release 1.0.1 database (setup SS
# +27.4 ps, hold FF +10.8 ps, 56.58 mW).
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.022379

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.278780

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.330311

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 7.366531

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 7.569443

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 7.675675

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.013875

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.009536

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005780

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.013875

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.009536

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005780

[[goal]]
figure = "power_mw"
min = 56.011
max = 57.143

# A metal change: no cell added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Nets whose pins change, nets taken off and the nets within 0.2 um of a
# used spare, with an allowance (Wight-DPD ECO builds, section Metal-only change)
[[goal]]
figure = "nets_rerouted"
max = 135
