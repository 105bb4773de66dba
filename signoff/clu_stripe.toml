include = "signoff/clu_stripe.limits.toml"
design = "designs/clu_stripe.json"

[vars]
build = "build/clu_stripe"

[files]
synth = "$build/1_synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# modes

[[mode]]
name = "func"
sdc = ["constraints/clu_stripe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/clu_stripe_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/clu_stripe_capture.sdc"]

[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.038]

# port budgets
# Every stripe port is registered next to its pin, so 60% of the period is
# left outside for the neighbour's register and the top's wiring.

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.75]
output_ns = [0.0, 0.75]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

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

# structure
# test_mode is one of the partition's test ports but nothing in the stripe
# depends on it, since the stripe has no divided clock to bypass; the stripe
# only serves its west neighbour's requests, which an inactive neighbour
# never sends, so spn_west_active is not read either

[[allow]]
what = "unread_input"
names = ["test_mode", "spn_west_active"]
reason = "test port with no test-only logic in the stripe, and a neighbour flag that serving needs no longer"

# scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains stitched after global placement"

# power
# Power and IR come from the full-load tiles of the top's workload run. The
# SRAMs count at the specification's full-enable figure (3 mW per 64x64, 4 per
# 256x64, 6 per 256x128) times the highest enable rate of any instance of that
# kind in the four stripes over the same window, measured on the RTL by
# tools/enable_rates.sh (33,450 cycles, 71 to 42,218 ns): 20.52% for the label
# register files, 16.41% for the banks and 7.71% for the count/base memory.
# These are estimates, added to what the macros' Liberty states.

[power]
workload = "test=workload"
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
macro_mw.fakeram_256x64 = 0.66
macro_mw.fakeram_256x128 = 0.46
macro_mw.fakeregfile_64x64 = 0.62

# coverage
# Each exclusion below is code that no input reaches in this configuration.

[[coverage.exclude]]
module = "stripe_bank_xbar"
text = ["if ((j >= pointer) == (i >= pointer))", "if (beats[LANES*i+j])", "pointer <= (pointer == LAST_LANE[1:0]) ? 2'd0 : pointer + 2'd1;"]
reason = "with LANES at 1 the single lane never meets another lane and the rotating pointer stays 0; remove when LANES rises above 1"

[[coverage.exclude]]
module = "stripe_idfill"
text = ["if (cb_gnt)"]
reason = "the count/base port is refused to ID fill only for the pair scheduler or the sweep, and both have finished before the top's sequencer enters MERGE, where ID fill starts"

[[coverage.exclude]]
module = "stripe_lane"
text = ["default: begin"]
reason = "the job state holds one of its five codes from reset on, so the default arm is never taken"

