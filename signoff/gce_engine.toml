# Neversink-GCE engine sign-off

include = ["signoff/gce_engine.limits.toml", "signoff/gce_engine.sources.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/gce_engine/base/1_synth.v"
def = "build/flow/results/asap7/gce_engine/base/6_final.def"
gds = "build/flow/results/asap7/gce_engine/base/6_final.gds"

# Reduced stack
# The technology LEF is the kit's with M8, M9, V7, V8 and everything above removed, written at build time.
[platform]
lef = ["build/kit/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gce_engine_func.sdc"]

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
