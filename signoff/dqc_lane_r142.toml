# Sign-off of the lane partition dqc_lane, release 1.4.2 at 1.067 GHz: release
# 1.3's routed lane with the padding entries' mend made on its spares in
# M2 to M4 and V1 to V3 alone (flow/r142.mk). The design is release 1.4.2's
# copy of the sources that make builds in the build folder.
include = "signoff/dqc_lane.limits.toml"
design = "$design"

# A run against another build folder or design description passes them with -D.
[vars]
build = "build"
design = "build/r142/src/designs/dqc_lane.json"

[[mode]]
name = "func"
sdc = ["$build/r142/src/constraints/dqc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/r142/src/constraints/dqc_lane.shift.sdc"]

[files]
synth = "$build/r142/dqc_lane/synth/dqc_lane.v"
def = "$build/r142/dqc_lane/change.def"
gds = "$build/r142/dqc_lane/change.gds"

# Release 1.3's routed lane: every cell, fill included, stays as it is, and
# M5 and above with their vias are as release 1.3 drew them. M1 is held by
# the project's own comparison of the drawn masks (make check-r142-masks).
[frozen]
start = "$build/r13/dqc_lane/change.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

# No net outside the change is routed again: the change's own nets are the
# new ones and the released nets that it joins or cuts.
[[goal]]
figure = "nets_rerouted"
max = 17

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[allow]]
what = "constant_output"
names = ["result_data[31]", "result_data[63]", "result_data[95]", "result_data[127]"]
reason = "bit 31 of each 32-bit result field is zero, because a canonical BabyBear value has 31 bits"

[[inserted]]
ports = ["scan_en", "scan_in", "scan_out"]
hold = { scan_en = 0 }
reason = "the scan flops are swapped in and the chains stitched after placement, and the RTL ties scan_out low"
stage = "layout"

# Lane port budgets
# A top register beside the lane edge launches every input and captures
# every output, which leaves the top 200 ps of the period each way. The
# chain ends cross a lane row and the spine to the top's south scan ports,
# so they get 4 ns of the shift clock.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Power window
# The workload run also applies, checks and idles around its sustained job,
# so power and IR drop are taken over the sustained job alone, between the
# two times that the bench prints.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
