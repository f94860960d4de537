include = "signoff/wight_dpd.limits.toml"
name = "wight_dpd-patch"
design = "build/patch/src/design.json"
patience = 4

# Release 1.1: the functional ECO on release 1.0.1's routed database
[files]
synth = "build/patch/1_synth.v"
odb = "build/patch/7_final.odb"
gds = "build/patch/7_final.gds"

# Layout kept from release 1.0.1
[frozen]
start = "build/wight_dpd/6_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The gates that the netlist stage sweeps from the changed registers' old
# cones (build/patch/reports/2_netlist.txt), and the spare flip-flops, which
# join the tree's sinks with their clock pins tied low
except = [
    "_37221_", "_37222_", "_37224_", "_37227_", "_37228_", "_37235_", "_37236_", "_37237_",
    "_37241_", "_37250_", "_37251_", "_37252_", "_37254_", "_37255_", "_37257_", "_37258_",
    "_37261_", "_37262_", "_37264_", "_37265_", "_37267_", "_37268_", "_37270_", "_37271_",
    "_37273_", "_37274_", "_37276_", "_37277_", "_37279_", "_37280_", "_37285_", "_37286_",
    "_37288_", "_37289_", "_37291_", "_37292_", "_37295_", "_37296_", "_37298_", "_37299_",
    "_37301_", "_37302_", "_37304_", "_37305_", "_37307_", "_37308_", "_37310_", "_37311_",
    "_37313_", "_37314_", "_37319_", "_37320_", "_37322_", "_37323_", "_37325_", "_37326_",
    "_37328_", "_37329_", "_37331_", "_37332_", "_37334_", "_37335_", "_37337_", "_37338_",
    "_37340_", "_37341_", "_37343_", "_37344_", "_37346_", "_37347_", "_37349_", "_37350_",
    "_37352_", "_37353_", "_37502_", "_37506_", "_37509_", "_37510_", "_37511_", "_37512_",
    "_37653_", "_37654_", "_37959_", "_38030_", "_38031_", "_38087_", "_38142_", "_38143_",
    "_38144_", "_38145_", "_38147_", "_38149_", "_38150_", "_38203_", "_38204_", "_38252_",
    "_38253_", "_38304_", "_38305_", "_38351_", "_38352_", "_38391_", "_38392_", "_38393_",
    "_38394_", "_38395_", "_38396_", "_38398_", "_38399_", "_38468_", "_38506_", "_38517_",
    "_38518_", "_38519_", "_38520_", "_38522_", "_38523_", "_38564_", "_38565_", "_38566_",
    "_38567_", "_38570_", "_38571_", "_38617_", "_38659_", "_38662_", "_38663_", "_38664_",
    "_38667_", "_38668_", "_38669_", "_38671_", "_38672_", "_38673_", "_38675_", "_38676_",
    "_38678_", "_38679_", "_38683_", "_38685_", "_38686_", "_38688_", "_38689_", "_38691_",
    "_38692_", "_38694_", "_38696_", "_38697_", "_38699_", "_38701_", "_38703_", "_38705_",
    "_38706_", "_38708_", "_38710_", "_38711_", "_38713_", "_38799_", "_38800_", "_38801_",
    "_38802_", "_38803_", "_38805_", "_38806_", "_38807_", "_71335_", "place2205", "place2207",
    "place2208", "place2259", "place2264", "place2297", "place2299", "place2568",
    "spare_*_flop_*",
]
reason = "release 1.1 is a functional ECO on release 1.0.1's routed database, which keeps its ports, pins, outline, placement and clock tree; the change removes the 174 gates of the changed registers' old cones, and adds no register to the tree but the spare flip-flops, whose clock pins are tied low"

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

# ECO targets against release 1.0.1 (run 10): slack in both modes at most
# 5 ps below the release at every corner, so each mode's WNS is too, and
# power within 1%
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.022487

[[goal]]
figure = "setup_slack_func_TT_ns"
min = 0.278424

[[goal]]
figure = "setup_slack_func_FF_ns"
min = 0.329985

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 7.366508

[[goal]]
figure = "setup_slack_shift_TT_ns"
min = 7.569438

[[goal]]
figure = "setup_slack_shift_FF_ns"
min = 7.675602

[[goal]]
figure = "hold_slack_func_SS_ns"
min = 0.013091

[[goal]]
figure = "hold_slack_func_TT_ns"
min = 0.008590

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.005319

[[goal]]
figure = "hold_slack_shift_SS_ns"
min = 0.013091

[[goal]]
figure = "hold_slack_shift_TT_ns"
min = 0.008590

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.005319

[[goal]]
figure = "power_mw"
min = 56.024
max = 57.156

# No start cell moved
[[goal]]
figure = "cells_moved"
max = 0

# Change counts, each bounded by what the stages fix before routing and an
# allowance for the routing stage's two repairs and the neighbours that its
# router may mend (Wight-DPD ECO builds, section ECO change counts)

# 201 cone gates, 544 spare and tie cells, and up to 20 repair cells in each
# of the two repairs
[[goal]]
figure = "cells_added"
max = 785

# The 174 gates of the old cones that the netlist stage sweeps, since repair
# removes no cell
[[goal]]
figure = "cells_removed"
max = 174

# 493 nets with changed pins before routing (432 from the netlist stage and
# 61 spare tie nets), the 174 nets of the swept gates, up to 60 nets in each
# repair, and a tenth of the 1,654 neighbours of the first round
[[goal]]
figure = "nets_rerouted"
max = 953
