include = "signoff/bht_top.limits.toml"
design = "designs/bht_top.json"

# The top holds 191,000 cells through its eight slices, so every tool gets
# four times its usual time.
patience = 4

# The slice's views; an early run may name another folder by -D slice_views=...
# The top's final database and GDS lie in top_final, which a run on a
# scratch build may name by -D top_final=...
[vars]
slice_views = "build/bht_slice/views"
top_final = "build/bht_top"
top_build = "build/bht_top"

[files]
synth = "build/bht_top/1_synth.v"
odb = "$top_final/6_final.odb"
gds = "$top_final/6_final.gds"

# MODES
# Each mode file sets the period and the case analysis, and then reads the
# clock and interface files.
[[mode]]
name = "func"
sdc = ["constraints/bht_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bht_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/bht_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bht_top/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["constraints/bht_top/jtag.sdc"]

# HARDENED SLICE AND SRAM
# The top is laid out with the slice's abstract less its M5 and M6
# obstructions, which the floorplan puts back as routing blockages over each
# slice (flow/bht_top/floorplan.tcl, "SLICE ABSTRACT"): the global router
# halves a layer's capacity over a block that obstructs the layer below it.
# That abstract is the one named here, since it is the LEF in the layout;
# the slice's real metal is in its GDS, which the DRC deck reads.
[[macro]]
name = "bht_slice"
lef = "$top_build/bht_slice_route.lef"
gds = "build/bht_slice/6_final.gds"
lib = { slow = "$slice_views/bht_slice_SS.lib", typical = "$slice_views/bht_slice_TT.lib", fast = "$slice_views/bht_slice_FF.lib" }

[[macro]]
name = "fakeram7_256x32"
model = ["tb/cells/fakeram7_256x32.sv"]

# CROSSINGS
# rst_n and axi_rst_n enter reset synchronizers outside test mode. In shift
# and capture the synchronizers are bypassed so that the tester drives reset.
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "bist", "jtag"]
reason = "outside pins, asserted asynchronously and released through bht_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, and the tester changes reset only with the clock stopped"

[[crossing]]
scheme = "synchroniser"
from = ["bist_run_reg"]
reason = "the TAP's BIST run bit enters the core through bht_sync in u_mbist"

[[crossing]]
scheme = "synchroniser"
from = ["bist_running_reg", "bist_done_reg"]
reason = "BIST running and done enter the TAP through bht_sync"

[[crossing]]
scheme = "other"
from = ["bist_fail_flags*"]
reason = "the TAP copies the fail flags only while its synchronized done reads 0, after they have held still for at least one jtag_tck cycle, and holds the copy while done reads 1, so BIST_STATUS reads stable flags whenever it reads done 1"

# SCAN
# The RTL feeds every slice's scan_in from the top's scan_in ports, and the
# stitching feeds them from the chains. The slice leaves scan_in unread but
# for its scan flops' SI pins, which its scan_en, the top's, deselects in
# functional mode, so the slices' scan inputs are held at 0 in both designs
# for the comparison, as scan_en is. [[inserted]] ports names ports only.
[[inserted]]
hold = { scan_en = 0, "bht_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top segments and the slices' chains are stitched by placement, the RTL ties scan_out low, and the slices' scan inputs are rewired by the stitching"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "mem_req0_data[93]"]
reason = "the RTL drives them low: the AXI registers answer only OKAY or SLVERR, and mem_req0 carries the north row, slices 0, 2, 4 and 6, whose slice number in bits 93 to 95 is even"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds each chain's bit for half a cycle where it leaves one clock branch or level for another"

# POWER
# Every bump is a feed point on the M9 straps of its net under its 16 um pad,
# at three points along each strap. The floorplan writes these points to
# build/bht_top/power_sources.toml from the slice's outline; they are copied
# here whenever the outline changes.
[power]
sources.VDD = [["M9", 35.220, 20.240], ["M9", 35.220, 27.240], ["M9", 35.220, 34.240], ["M9", 25.220, 20.240], ["M9", 25.220, 27.240], ["M9", 25.220, 34.240], ["M9", 35.220, 120.240], ["M9", 35.220, 127.240], ["M9", 35.220, 134.240], ["M9", 25.220, 120.240], ["M9", 25.220, 127.240], ["M9", 25.220, 134.240], ["M9", 85.220, 70.240], ["M9", 85.220, 77.240], ["M9", 85.220, 84.240], ["M9", 75.220, 70.240], ["M9", 75.220, 77.240], ["M9", 75.220, 84.240], ["M9", 85.220, 170.240], ["M9", 85.220, 177.240], ["M9", 85.220, 184.240], ["M9", 75.220, 170.240], ["M9", 75.220, 177.240], ["M9", 75.220, 184.240], ["M9", 135.220, 20.240], ["M9", 135.220, 27.240], ["M9", 135.220, 34.240], ["M9", 125.220, 20.240], ["M9", 125.220, 27.240], ["M9", 125.220, 34.240], ["M9", 135.220, 120.240], ["M9", 135.220, 127.240], ["M9", 135.220, 134.240], ["M9", 125.220, 120.240], ["M9", 125.220, 127.240], ["M9", 125.220, 134.240], ["M9", 185.220, 70.240], ["M9", 185.220, 77.240], ["M9", 185.220, 84.240], ["M9", 175.220, 70.240], ["M9", 175.220, 77.240], ["M9", 175.220, 84.240], ["M9", 185.220, 170.240], ["M9", 185.220, 177.240], ["M9", 185.220, 184.240], ["M9", 175.220, 170.240], ["M9", 175.220, 177.240], ["M9", 175.220, 184.240], ["M9", 235.220, 20.240], ["M9", 235.220, 27.240], ["M9", 235.220, 34.240], ["M9", 225.220, 20.240], ["M9", 225.220, 27.240], ["M9", 225.220, 34.240], ["M9", 235.220, 120.240], ["M9", 235.220, 127.240], ["M9", 235.220, 134.240], ["M9", 225.220, 120.240], ["M9", 225.220, 127.240], ["M9", 225.220, 134.240], ["M9", 285.220, 70.240], ["M9", 285.220, 77.240], ["M9", 285.220, 84.240], ["M9", 275.220, 70.240], ["M9", 275.220, 77.240], ["M9", 275.220, 84.240], ["M9", 285.220, 170.240], ["M9", 285.220, 177.240], ["M9", 285.220, 184.240], ["M9", 275.220, 170.240], ["M9", 275.220, 177.240], ["M9", 275.220, 184.240], ["M9", 335.220, 20.240], ["M9", 335.220, 27.240], ["M9", 335.220, 34.240], ["M9", 325.220, 20.240], ["M9", 325.220, 27.240], ["M9", 325.220, 34.240], ["M9", 335.220, 120.240], ["M9", 335.220, 127.240], ["M9", 335.220, 134.240], ["M9", 325.220, 120.240], ["M9", 325.220, 127.240], ["M9", 325.220, 134.240], ["M9", 385.220, 70.240], ["M9", 385.220, 77.240], ["M9", 385.220, 84.240], ["M9", 375.220, 70.240], ["M9", 375.220, 77.240], ["M9", 375.220, 84.240], ["M9", 385.220, 170.240], ["M9", 385.220, 177.240], ["M9", 385.220, 184.240], ["M9", 375.220, 170.240], ["M9", 375.220, 177.240], ["M9", 375.220, 184.240], ["M9", 435.220, 20.240], ["M9", 435.220, 27.240], ["M9", 435.220, 34.240], ["M9", 425.220, 20.240], ["M9", 425.220, 27.240], ["M9", 425.220, 34.240], ["M9", 435.220, 120.240], ["M9", 435.220, 127.240], ["M9", 435.220, 134.240], ["M9", 425.220, 120.240], ["M9", 425.220, 127.240], ["M9", 425.220, 134.240], ["M9", 485.220, 70.240], ["M9", 485.220, 77.240], ["M9", 485.220, 84.240], ["M9", 475.220, 70.240], ["M9", 475.220, 77.240], ["M9", 475.220, 84.240], ["M9", 485.220, 170.240], ["M9", 485.220, 177.240], ["M9", 485.220, 184.240], ["M9", 475.220, 170.240], ["M9", 475.220, 177.240], ["M9", 475.220, 184.240], ["M9", 535.220, 20.240], ["M9", 535.220, 27.240], ["M9", 535.220, 34.240], ["M9", 525.220, 20.240], ["M9", 525.220, 27.240], ["M9", 525.220, 34.240], ["M9", 535.220, 120.240], ["M9", 535.220, 127.240], ["M9", 535.220, 134.240], ["M9", 525.220, 120.240], ["M9", 525.220, 127.240], ["M9", 525.220, 134.240]]
sources.VSS = [["M9", 30.220, 70.240], ["M9", 30.220, 77.240], ["M9", 30.220, 84.240], ["M9", 20.220, 70.240], ["M9", 20.220, 77.240], ["M9", 20.220, 84.240], ["M9", 30.220, 170.240], ["M9", 30.220, 177.240], ["M9", 30.220, 184.240], ["M9", 20.220, 170.240], ["M9", 20.220, 177.240], ["M9", 20.220, 184.240], ["M9", 80.220, 20.240], ["M9", 80.220, 27.240], ["M9", 80.220, 34.240], ["M9", 70.220, 20.240], ["M9", 70.220, 27.240], ["M9", 70.220, 34.240], ["M9", 80.220, 120.240], ["M9", 80.220, 127.240], ["M9", 80.220, 134.240], ["M9", 70.220, 120.240], ["M9", 70.220, 127.240], ["M9", 70.220, 134.240], ["M9", 130.220, 70.240], ["M9", 130.220, 77.240], ["M9", 130.220, 84.240], ["M9", 120.220, 70.240], ["M9", 120.220, 77.240], ["M9", 120.220, 84.240], ["M9", 130.220, 170.240], ["M9", 130.220, 177.240], ["M9", 130.220, 184.240], ["M9", 120.220, 170.240], ["M9", 120.220, 177.240], ["M9", 120.220, 184.240], ["M9", 180.220, 20.240], ["M9", 180.220, 27.240], ["M9", 180.220, 34.240], ["M9", 170.220, 20.240], ["M9", 170.220, 27.240], ["M9", 170.220, 34.240], ["M9", 180.220, 120.240], ["M9", 180.220, 127.240], ["M9", 180.220, 134.240], ["M9", 170.220, 120.240], ["M9", 170.220, 127.240], ["M9", 170.220, 134.240], ["M9", 230.220, 70.240], ["M9", 230.220, 77.240], ["M9", 230.220, 84.240], ["M9", 220.220, 70.240], ["M9", 220.220, 77.240], ["M9", 220.220, 84.240], ["M9", 230.220, 170.240], ["M9", 230.220, 177.240], ["M9", 230.220, 184.240], ["M9", 220.220, 170.240], ["M9", 220.220, 177.240], ["M9", 220.220, 184.240], ["M9", 280.220, 20.240], ["M9", 280.220, 27.240], ["M9", 280.220, 34.240], ["M9", 270.220, 20.240], ["M9", 270.220, 27.240], ["M9", 270.220, 34.240], ["M9", 280.220, 120.240], ["M9", 280.220, 127.240], ["M9", 280.220, 134.240], ["M9", 270.220, 120.240], ["M9", 270.220, 127.240], ["M9", 270.220, 134.240], ["M9", 330.220, 70.240], ["M9", 330.220, 77.240], ["M9", 330.220, 84.240], ["M9", 320.220, 70.240], ["M9", 320.220, 77.240], ["M9", 320.220, 84.240], ["M9", 330.220, 170.240], ["M9", 330.220, 177.240], ["M9", 330.220, 184.240], ["M9", 320.220, 170.240], ["M9", 320.220, 177.240], ["M9", 320.220, 184.240], ["M9", 380.220, 20.240], ["M9", 380.220, 27.240], ["M9", 380.220, 34.240], ["M9", 370.220, 20.240], ["M9", 370.220, 27.240], ["M9", 370.220, 34.240], ["M9", 380.220, 120.240], ["M9", 380.220, 127.240], ["M9", 380.220, 134.240], ["M9", 370.220, 120.240], ["M9", 370.220, 127.240], ["M9", 370.220, 134.240], ["M9", 430.220, 70.240], ["M9", 430.220, 77.240], ["M9", 430.220, 84.240], ["M9", 420.220, 70.240], ["M9", 420.220, 77.240], ["M9", 420.220, 84.240], ["M9", 430.220, 170.240], ["M9", 430.220, 177.240], ["M9", 430.220, 184.240], ["M9", 420.220, 170.240], ["M9", 420.220, 177.240], ["M9", 420.220, 184.240], ["M9", 480.220, 20.240], ["M9", 480.220, 27.240], ["M9", 480.220, 34.240], ["M9", 470.220, 20.240], ["M9", 470.220, 27.240], ["M9", 470.220, 34.240], ["M9", 480.220, 120.240], ["M9", 480.220, 127.240], ["M9", 480.220, 134.240], ["M9", 470.220, 120.240], ["M9", 470.220, 127.240], ["M9", 470.220, 134.240], ["M9", 530.220, 70.240], ["M9", 530.220, 77.240], ["M9", 530.220, 84.240], ["M9", 520.220, 70.240], ["M9", 520.220, 77.240], ["M9", 520.220, 84.240], ["M9", 530.220, 170.240], ["M9", 530.220, 177.240], ["M9", 530.220, 184.240], ["M9", 520.220, 170.240], ["M9", 520.220, 177.240], ["M9", 520.220, 184.240]]

[[coverage.exclude]]
module = "bht_mbist"
text = ["default: begin"]
reason = "the state register is reset to STOPPED and loaded only with its five named codes, and scan is stitched after synthesis, so no input of the RTL gives it codes 5 to 7"
