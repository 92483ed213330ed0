# Sign-off of the lane partition dqc_lane in the vertical-spine floorplan,
# release 2.1: the landscape lane with the spare clusters of release 1.3's
# stage (flow/vspine.mk). The design is release 2.1's copy of the sources
# that make builds in the build folder, since release 2.1's patch mends the
# lane's tables.
include = "signoff/dqc_lane_vspine.limits.toml"
design = "$design"

# A run against another build folder or design description passes them with -D.
[vars]
build = "build"
design = "build/vspine/src/designs/dqc_lane.json"

[[mode]]
name = "func"
sdc = ["$build/vspine/src/constraints/dqc_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/vspine/src/constraints/dqc_lane.shift.sdc"]

[files]
synth = "$build/vspine/dqc_lane/synth/dqc_lane.v"
def = "$build/vspine/dqc_lane/change.def"
gds = "$build/vspine/dqc_lane/change.gds"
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
# chain ends run along a channel to the top's east scan ports, so they get
# 4 ns of the shift clock.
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
