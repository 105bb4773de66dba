include = "signoff/clu_top.limits.toml"
design = "designs/clu_top.json"
patience = 2

[vars]
build = "build/clu_top"
stripe = "build/clu_stripe"

[files]
synth = "$build/1_synth.v"
def = "$build/7_eco.def"
gds = "$build/7_eco.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/clu_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/clu_top_capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# divider
# The lite clock divider takes rst_n from its pin, so that lite_clk stops at
# the first edge that samples rst_n low and no lite edge can complete a
# handshake that the reset then loses. That makes it a port register, and its
# clock is taken ahead of the core registers so that the divided clock reaches
# the lite registers with the core clock's insertion delay.

[[timing.offset]]
name = ["u_clocks.div_q*"]
reason = "divider clocked ahead on purpose: the divided clock must reach the lite registers with the core clock's insertion delay, and the divider must take rst_n from its pin"

# partition
# The stripe is hardened once and placed four times; its views come from its
# own flow run, one Liberty file a corner.

[[macro]]
name = "clu_stripe"
lef = "$stripe/views/clu_stripe.lef"
gds = "$stripe/6_final.gds"
lib = { slow = "$stripe/views/clu_stripe_slow.lib", typical = "$stripe/views/clu_stripe_typical.lib", fast = "$stripe/views/clu_stripe_fast.lib" }

# memories
# The kit's fakeram model ORs a write into the old word, and its fakeregfile
# model has other ports than the LEF, so both are replaced by our own.

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "u_stripe*/scan_in*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the sixteen chains, which take in the stripes' own, stitched after global placement; the stripes' scan inputs are tied low until then"

# structure
# The register port answers OKAY to every transfer, the two low address bits
# of a word-aligned register map are not decoded, and the point's intensity
# field is carried on the stream but never used.

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every register transfer answers OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[48]", "s_axis_tdata[49]", "s_axis_tdata[50]", "s_axis_tdata[51]", "s_axis_tdata[52]", "s_axis_tdata[53]", "s_axis_tdata[54]", "s_axis_tdata[55]", "s_axis_tdata[56]", "s_axis_tdata[57]", "s_axis_tdata[58]", "s_axis_tdata[59]", "s_axis_tdata[60]", "s_axis_tdata[61]", "s_axis_tdata[62]", "s_axis_tdata[63]"]
reason = "the point's intensity (bits 63 to 48) is not used by the clustering rule and is not stored"

# power
# Power and IR come from the full-load tiles of the workload run. Each rail is
# fed at its bumps, 50 um apart in both directions, on the M9 straps below
# them. The table SRAMs count at full enable, an upper bound until the
# workload's enable rates scale the specification's figure.

# the bench's own workload run fails on its listed tile-time miss, which would
# stop the activity run too, so power and drop take the same run with that one
# check turned into a note (+activity); the miss is still judged by the bench
[power]
workload = "test=workload +activity"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
macro_mw.fakeram_256x128 = 6.0
sources.VDD = [
    ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0],
    ["M9", 275.0, 25.0], ["M9", 325.0, 25.0], ["M9", 375.0, 25.0], ["M9", 425.0, 25.0], ["M9", 475.0, 25.0],
    ["M9", 525.0, 25.0], ["M9", 575.0, 25.0], ["M9", 625.0, 25.0], ["M9", 675.0, 25.0], ["M9", 725.0, 25.0], ["M9", 775.0, 25.0],
    ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0],
    ["M9", 275.0, 75.0], ["M9", 325.0, 75.0], ["M9", 375.0, 75.0], ["M9", 425.0, 75.0], ["M9", 475.0, 75.0],
    ["M9", 525.0, 75.0], ["M9", 575.0, 75.0], ["M9", 625.0, 75.0], ["M9", 675.0, 75.0], ["M9", 725.0, 75.0], ["M9", 775.0, 75.0],
    ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0],
    ["M9", 275.0, 125.0], ["M9", 325.0, 125.0], ["M9", 375.0, 125.0], ["M9", 425.0, 125.0], ["M9", 475.0, 125.0],
    ["M9", 525.0, 125.0], ["M9", 575.0, 125.0], ["M9", 625.0, 125.0], ["M9", 675.0, 125.0], ["M9", 725.0, 125.0], ["M9", 775.0, 125.0],
]
sources.VSS = [
    ["M9", 50.0, 25.0], ["M9", 100.0, 25.0], ["M9", 150.0, 25.0], ["M9", 200.0, 25.0], ["M9", 250.0, 25.0],
    ["M9", 300.0, 25.0], ["M9", 350.0, 25.0], ["M9", 400.0, 25.0], ["M9", 450.0, 25.0], ["M9", 500.0, 25.0],
    ["M9", 550.0, 25.0], ["M9", 600.0, 25.0], ["M9", 650.0, 25.0], ["M9", 700.0, 25.0], ["M9", 750.0, 25.0], ["M9", 50.0, 75.0],
    ["M9", 100.0, 75.0], ["M9", 150.0, 75.0], ["M9", 200.0, 75.0], ["M9", 250.0, 75.0], ["M9", 300.0, 75.0],
    ["M9", 350.0, 75.0], ["M9", 400.0, 75.0], ["M9", 450.0, 75.0], ["M9", 500.0, 75.0], ["M9", 550.0, 75.0],
    ["M9", 600.0, 75.0], ["M9", 650.0, 75.0], ["M9", 700.0, 75.0], ["M9", 750.0, 75.0], ["M9", 50.0, 125.0], ["M9", 100.0, 125.0],
    ["M9", 150.0, 125.0], ["M9", 200.0, 125.0], ["M9", 250.0, 125.0], ["M9", 300.0, 125.0], ["M9", 350.0, 125.0],
    ["M9", 400.0, 125.0], ["M9", 450.0, 125.0], ["M9", 500.0, 125.0], ["M9", 550.0, 125.0], ["M9", 600.0, 125.0],
    ["M9", 650.0, 125.0], ["M9", 700.0, 125.0], ["M9", 750.0, 125.0],
]

# coverage
# Each exclusion below is code that no input reaches in this configuration.

[[coverage.exclude]]
module = "stripe_bank_xbar"
text = ["if ((j >= pointer) == (i >= pointer))", "if (beats[LANES*i+j])", "pointer <= (pointer == LAST_LANE[1:0]) ? 2'd0 : pointer + 2'd1;"]
reason = "with LANES at 1 the single lane never meets another lane and the rotating pointer stays 0; remove when LANES rises above 1"

[[coverage.exclude]]
module = "stripe_idfill"
text = ["if (cb_gnt)", "if (!root_low_write || cb_gnt)", "if (!root_high_write || cb_gnt)"]
reason = "the count/base port is refused to ID fill only for the pair scheduler or the sweep, and both have finished before the top's sequencer enters IDFILL"

[[coverage.exclude]]
module = "stripe_lane"
text = ["default: begin"]
reason = "the job state holds one of its five codes from reset on, so the default arm is never taken"

[[coverage.exclude]]
module = "stripe_seam"
text = ["default: begin"]
reason = "the serving state holds one of its three codes from reset on, so the default arm is never taken"

[[coverage.exclude]]
module = "stripe_seam"
text = ["end else if (slot_go) begin"]
reason = "a resume request needs a remote inner list of more than four points, but a neighbour's list is inner only when its saturating count is 1 or 2 and lower than the own cell's, so its first stream always reaches the list end"
