# Neversink-GCE engine sign-off, 1,200 MHz grade, trial of the correction stall's metal-only change

include = ["signoff/gce_engine_1200.limits.toml", "signoff/gce_engine.sources.toml"]
design = "build/g1200_eco1/design.json"
patience = 3

# The trial adds no logic of the design: one spare gate and one spare register copy a register's
# output, so the synthesized netlist stays release 2.3's
[files]
synth = "build/g1200_eco1/synth/gce_engine.v"
def = "build/g1200/flow/results/asap7/gce_engine/stall_trial/6_final.def"
gds = "build/g1200/flow/results/asap7/gce_engine/stall_trial/6_final.gds"

# Release 2.4's own goal: release 2.3's 46.47 mW and 0.1 mW
[[goal]]
figure = "power_mw"
max = 46.57

# Metal alone on release 2.3's final layout: every cell and the fill in place, the pins and
# outline, and no wire or via above M5 changed
[frozen]
start = "build/g1200/flow/results/asap7/gce_engine/spare/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7"]

# Reduced stack
# The technology LEF is the kit's with M8, M9, V7, V8 and everything above removed, written at build time.
[platform]
lef = ["build/kit/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gce_engine_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gce_engine_shift.sdc"]

# Memories
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_64x256.lef"
model = ["macros/fakeram7_64x256.v"]

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan chains are stitched by location after the first global placement"

# Reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
stages = 2
reason = "rst_n is asynchronous to clk and is synchronized, assertion and release, by gce_reset_sync"

# Clock, reset and scan pins in mode func, with the same driver and load as the streams
[[timing.port]]
name = "clk"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rst_n"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "scan_out*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Mode shift: every port against scan_clk, 1 ns of the 5 ns period outside the block
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0
