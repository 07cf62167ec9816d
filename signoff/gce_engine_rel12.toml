# Neversink-GCE engine sign-off, release 1.2: release 1.1's sources with the port faults mended, laid out afresh

include = ["signoff/gce_engine.limits.toml", "signoff/gce_engine.sources.toml"]
design = "build/r12/design.json"

# Three times every tool's time-out. make signoff runs two sign-offs side by
# side on the machine's cores, and a gate-level run of the 1,200 MHz grade
# that passed alone reached the 20-minute limit beside another sign-off
# (release 2.1's clean build); with both sign-offs sharing the cores a run
# can take about twice as long as alone, and the third share is margin.
patience = 3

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

# Four runs of the engine bench with every clock gate checked against its clock. Its bind reaches
# inside the design, so it stays out of the bench that also runs on the netlists.
[[extra_bench]]
top = "gce_engine_tb"
files = ["macros/fakeram7_128x64.v", "macros/fakeram7_64x256.v", "macros/fakeram_256x128.v", "build/r12/src/model/gce_model_pkg.sv", "build/r12/src/tb/gce_tb_pkg.sv", "build/r12/src/tb/gce_engine_tb.sv", "build/r12/src/tb/gce_clock_gate_check.sv"]
inc = ["tests/cases"]
timescale = "1ns/1ps"
plusargs = ["+test=workload +seed=1", "+test=xor_chain +seed=1", "+test=window +seed=1", "+test=reset_random +seed=1"]

# Garbler input counter in 4-bit chunks. The engine's counter first carries into its third chunk at
# garbler input 2^32, which no engine run reaches.
[[extra_bench]]
top = "gce_counter_tb"
files = ["build/r12/src/tb/gce_counter_tb.sv"]
plusargs = ["+seed=1"]

# Faults: the review's high-severity cases, then the own checks
[[fault]]
name = "garbler_cot_label"
build = "patch -p1 -s -d build/r12/src < tests/faults/eco1_garbler_cot_label.patch"
fails = "bench"

[[fault]]
name = "hash_slot_when_free"
build = "patch -p1 -s -d build/r12/src < tests/faults/hash_slot_when_free.patch"
fails = "bench"

[[fault]]
name = "xor_no_bypass"
build = "patch -p1 -s -d build/r12/src < tests/faults/xor_no_bypass.patch"
fails = "bench"

[[fault]]
name = "same_bank_one_read"
build = "patch -p1 -s -d build/r12/src < tests/faults/eco1_same_bank_one_read.patch"
fails = "bench"

[[fault]]
name = "window_in_labels"
build = "patch -p1 -s -d build/r12/src < tests/faults/window_in_labels.patch"
fails = "bench"

[[fault]]
name = "tweak_without_session"
build = "patch -p1 -s -d build/r12/src < tests/faults/tweak_without_session.patch"
fails = "bench"

[[fault]]
name = "ot_index_no_wrap"
build = "patch -p1 -s -d build/r12/src < tests/faults/ot_index_no_wrap.patch"
fails = "bench"

[[fault]]
name = "tile_count_wraps"
build = "patch -p1 -s -d build/r12/src < tests/faults/tile_count_wraps.patch"
fails = "bench"

# The correction order change's own: the plain tile compare (finding C1) and the check dropped
[[fault]]
name = "plain_tile_compare"
build = "patch -p1 -s -d build/r12/src < tests/faults/eco1_plain_tile_compare.patch"
fails = "bench"

[[fault]]
name = "order_check_dropped"
build = "patch -p1 -s -d build/r12/src < tests/faults/eco1_check_dropped.patch"
fails = "bench"

# The port faults as they were: a flagged INPUT refused on a status read while
# the oldest index moves, and the hash unit's checks armed in mode shift
[[fault]]
name = "order_refused_while_moving"
build = "patch -p1 -s -d build/r12/src < tests/faults/order_refused_while_moving.patch"
fails = "bench"

[[fault]]
name = "hash_checks_in_shift"
build = "patch -p1 -s -d build/r12/src < tests/faults/hash_checks_in_shift.patch"
fails = "bench"

# An egress pin moved to the west edge of the placed design
[[fault]]
name = "floorplan_pin_side"
build = '''sed -i '/^ *- m_axis_tready + NET/,/;/s/\(FIXED\|PLACED\) ( [0-9]* /\1 ( 42 /' build/flow/results/asap7/gce_engine/base/3_place.def'''
command = "make check-floorplan"
says = "m_axis_tready on west, not east"
needs = ["build/flow/results/asap7/gce_engine/base/3_place.def"]
release = true

# A die 40 um wider than the one the feed points were written for
[[fault]]
name = "feed_points_stale"
build = "sed -i 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 272848 167670 ) ;/' build/flow/results/asap7/gce_engine/base/6_final.def"
command = "make check-feed-points PLACED_DEF=build/flow/results/asap7/gce_engine/base/6_final.def"
says = "does not match this die"
needs = ["build/flow/results/asap7/gce_engine/base/6_final.def"]
release = true

# Every second RVT cell of the final DEF turned SLVT, about 47%
[[fault]]
name = "slvt_share"
build = "sed -i '/^COMPONENTS/,/^END COMPONENTS/{0~2s/_ASAP7_75t_R + /_ASAP7_75t_SL + /}' build/flow/results/asap7/gce_engine/base/6_final.def"
command = "make check-slvt"
says = "FAIL: SLVT is"
needs = ["build/flow/results/asap7/gce_engine/base/6_final.def"]
release = true

[[fault]]
name = "gds_strap_on_m8"
build = "python3 tests/faults/gds_strap_on_m8.py build/flow/results/asap7/gce_engine/base/6_final.gds"
command = "make check-gds-layers"
says = "which is M8"
needs = ["build/flow/results/asap7/gce_engine/base/6_final.gds"]
release = true

# The M6 straps three times as wide, as make signoff runs the check
[[fault]]
name = "grid_wide_m6"
build = "sed -i 's/ M6 288 + SHAPE STRIPE/ M6 864 + SHAPE STRIPE/' build/flow/results/asap7/gce_engine/base/6_final.def"
command = "scripts/check_grid_tracks.tcl --def build/flow/results/asap7/gce_engine/base/6_final.def --lef build/kit/asap7_tech_m7.lef --lef build/kit/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef --lef build/kit/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef --lef build/kit/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef --lef build/kit/asap7/lef/fakeram_256x128.lef --lef build/kit/asap7/lef/fakeram7_128x64.lef --lef build/kit/asap7/lef/fakeram7_64x256.lef"
says = "FAIL: M6: the grid takes"
needs = ["build/flow/results/asap7/gce_engine/base/6_final.def"]
release = true

# The scan input of the first scan flop in the final netlist tied low
[[fault]]
name = "scan_chain_cut"
build = "sed -i '0,/\\.SI([^)]*)/s//.SI(1\\x27b0)/' build/flow/results/asap7/gce_engine/base/6_final.v"
command = "make scan-sim SCAN_NETLIST=build/flow/results/asap7/gce_engine/base/6_final.v"
says = "the path is tied to 1'b0"
needs = ["build/flow/results/asap7/gce_engine/base/6_final.v"]
release = true

# The sequencer's halted flag without its reset, in the release's sources
[[fault]]
name = "reset_halted_unknown"
build = "sed -i '/^ *halted <= 1.b0;/d' build/r12/src/rtl/gce_sequencer.sv"
command = "make reset-sim NUM_CORES=2 RESET_RTL_DIR=build/r12/src/rtl"
says = "s_axis_tready unknown"

# The functional constraints with test_mode at 1, so clk reaches no register
[[fault]]
name = "clock_report_unclocked"
build = "sed -i 's/set_case_analysis 0 \\[get_ports test_mode\\]/set_case_analysis 1 [get_ports test_mode]/' constraints/gce_engine_func.sdc"
command = "make clock-report NUM_CORES=2"
says = "register clock pins have no clock"
needs = ["build/flow/results/asap7/gce_engine/base/4_cts.odb"]
release = true

# Hand-off views, each damaged in place and read back by its own check
[[fault]]
name = "view_lef_pin_moved"
build = "python3 tests/faults/damage_view.py lef_pin_moved --views build/views --out build/views_bad && cp -L build/views_bad/gce_engine.lef build/views/gce_engine.lef"
command = "make check-lef"
says = "lies on east edge, not west"
needs = ["build/views/gce_engine.lef", "build/kit/asap7_tech_m7.lef"]
release = true

[[fault]]
name = "view_lib_arc_deleted"
build = "python3 tests/faults/damage_view.py lib_arc_deleted --views build/views --out build/views_bad && cp -L build/views_bad/gce_engine_slow.lib build/views/gce_engine_slow.lib"
command = "make check-timing-model-slow"
says = "the model has no setup path from m_axis_tready"
needs = ["build/views/gce_engine_slow.lib", "build/views/gce_engine_slow.spef", "build/views/gce_engine_views.sdc", "build/flow/results/asap7/gce_engine/base/6_final.odb"]
release = true

[[fault]]
name = "view_netlist_port_renamed"
build = "python3 tests/faults/damage_view.py netlist_port_renamed --views build/views --out build/views_bad && cp -L build/views_bad/gce_engine.v build/views/gce_engine.v"
command = "make check-netlist"
says = "is not in the interface"
needs = ["build/views/gce_engine.v"]
release = true

[[fault]]
name = "view_gds_m8_shape"
build = "python3 tests/faults/damage_view.py gds_m8_shape --views build/views --out build/views_bad && cp -L build/views_bad/gce_engine.gds build/views/gce_engine.gds"
command = "make check-view-gds"
says = "which is M8"
needs = ["build/views/gce_engine.gds"]
release = true
