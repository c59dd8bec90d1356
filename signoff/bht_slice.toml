include = "signoff/bht_slice.limits.toml"
design = "designs/bht_slice.json"

# The build folder; a trial build elsewhere is named by -D build=...
[vars]
build = "build/bht_slice"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

# MODES
# Each mode file sets the period and the case analysis, ahead of the clock,
# the two edges and the scan ports.
[[mode]]
name = "func"
sdc = ["constraints/bht_slice/func.sdc", "constraints/bht_slice/clock.sdc", "constraints/bht_slice/spine.sdc", "constraints/bht_slice/far.sdc", "constraints/bht_slice/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bht_slice/shift.sdc", "constraints/bht_slice/clock.sdc", "constraints/bht_slice/spine.sdc", "constraints/bht_slice/far.sdc", "constraints/bht_slice/scan.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bht_slice/capture.sdc", "constraints/bht_slice/clock.sdc", "constraints/bht_slice/spine.sdc", "constraints/bht_slice/far.sdc", "constraints/bht_slice/scan.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bht_slice/bist.sdc", "constraints/bht_slice/clock.sdc", "constraints/bht_slice/spine.sdc", "constraints/bht_slice/far.sdc", "constraints/bht_slice/scan.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/bht_slice/jtag.sdc", "constraints/bht_slice/clock.sdc", "constraints/bht_slice/spine.sdc", "constraints/bht_slice/far.sdc", "constraints/bht_slice/scan.sdc"]

# PORT BUDGETS
# Every slice port is registered inside the slice and meets a top register
# within one stage, up to about 450 um away. Inputs arrive 500 ps after the
# mean clock arrival and outputs must be valid 600 ps before the next edge,
# which leaves the top's lanes their share of the cycle. The top's scan
# segments leave 40% of the period at each end of a chain.
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# SRAM
[[macro]]
name = "fakeram7_256x32"
model = ["tb/cells/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after global placement, and the RTL leaves scan_in unread and scan_out tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain ends in a lockup latch that holds its last bit for half a cycle before scan_out"
