include = "signoff/clu_top.limits.toml"
design = "designs/clu_top.json"
patience = 2

[vars]
build = "build/clu_top"
stripe = "build/clu_stripe"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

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
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the sixteen chains, which take in the stripes' own, stitched after global placement"

# power
# Power and IR come from the full-load tiles of the workload run. Each rail is
# fed at its bumps, 50 um apart in both directions, on the M9 straps below
# them. The table SRAMs count at full enable, an upper bound until the
# workload's enable rates scale the specification's figure.

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
macro_mw.fakeram_256x128 = 6.0
sources.VDD = [
    ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0], ["M9", 225.0, 25.0],
    ["M9", 275.0, 25.0], ["M9", 325.0, 25.0], ["M9", 375.0, 25.0], ["M9", 425.0, 25.0], ["M9", 475.0, 25.0],
    ["M9", 525.0, 25.0], ["M9", 575.0, 25.0], ["M9", 625.0, 25.0], ["M9", 675.0, 25.0], ["M9", 725.0, 25.0],
    ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0], ["M9", 225.0, 75.0],
    ["M9", 275.0, 75.0], ["M9", 325.0, 75.0], ["M9", 375.0, 75.0], ["M9", 425.0, 75.0], ["M9", 475.0, 75.0],
    ["M9", 525.0, 75.0], ["M9", 575.0, 75.0], ["M9", 625.0, 75.0], ["M9", 675.0, 75.0], ["M9", 725.0, 75.0],
    ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0], ["M9", 225.0, 125.0],
    ["M9", 275.0, 125.0], ["M9", 325.0, 125.0], ["M9", 375.0, 125.0], ["M9", 425.0, 125.0], ["M9", 475.0, 125.0],
    ["M9", 525.0, 125.0], ["M9", 575.0, 125.0], ["M9", 625.0, 125.0], ["M9", 675.0, 125.0], ["M9", 725.0, 125.0],
]
sources.VSS = [
    ["M9", 50.0, 25.0], ["M9", 100.0, 25.0], ["M9", 150.0, 25.0], ["M9", 200.0, 25.0], ["M9", 250.0, 25.0],
    ["M9", 300.0, 25.0], ["M9", 350.0, 25.0], ["M9", 400.0, 25.0], ["M9", 450.0, 25.0], ["M9", 500.0, 25.0],
    ["M9", 550.0, 25.0], ["M9", 600.0, 25.0], ["M9", 650.0, 25.0], ["M9", 700.0, 25.0], ["M9", 50.0, 75.0],
    ["M9", 100.0, 75.0], ["M9", 150.0, 75.0], ["M9", 200.0, 75.0], ["M9", 250.0, 75.0], ["M9", 300.0, 75.0],
    ["M9", 350.0, 75.0], ["M9", 400.0, 75.0], ["M9", 450.0, 75.0], ["M9", 500.0, 75.0], ["M9", 550.0, 75.0],
    ["M9", 600.0, 75.0], ["M9", 650.0, 75.0], ["M9", 700.0, 75.0], ["M9", 50.0, 125.0], ["M9", 100.0, 125.0],
    ["M9", 150.0, 125.0], ["M9", 200.0, 125.0], ["M9", 250.0, 125.0], ["M9", 300.0, 125.0], ["M9", 350.0, 125.0],
    ["M9", 400.0, 125.0], ["M9", 450.0, 125.0], ["M9", 500.0, 125.0], ["M9", 550.0, 125.0], ["M9", 600.0, 125.0],
    ["M9", 650.0, 125.0], ["M9", 700.0, 125.0],
]
