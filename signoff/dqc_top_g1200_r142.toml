# Crewel-DQC top level, release 1.4.2 at 1.2 GHz: release 1.4.1's routed top
# as it is, with the grade's release 1.4.2 lanes, whose padding entries' mend is made
# in their M2 to M4 and V1 to V3 alone (flow/r142.mk). The design is
# release 1.4.2's copy of the sources that make builds in the build folder.
include = ["signoff/dqc_top_g1200.limits.toml", "signoff/dqc_top.bumps.toml"]
design = "$design"
patience = 3

# A run against another build folder or design description passes them with -D.
[vars]
build = "build"
design = "build/g1200/r142/src/designs/dqc_top.json"

[[mode]]
name = "func"
sdc = ["$build/g1200/r142/src/constraints/dqc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["$build/g1200/r142/src/constraints/dqc_top.shift.sdc"]

[files]
synth = "$build/g1200/r14/dqc_top/synth/dqc_top.v"
def = "$build/g1200/r141/dqc_top/change.def"
gds = "$build/g1200/r142/dqc_top/dqc_top.gds"

# The top is release 1.4.1's routed top itself, so against release 1.3's
# every cell, fill included, stays as it is, and M5 and above with their vias
# are as release 1.3 drew them. M1 is held by the project's own comparison of
# the drawn masks (make check-r142-masks), since this check counts a via on
# every layer that it spans.
[frozen]
start = "$build/g1200/r13/dqc_top/change.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

# Hold margin at FF, kept from release 1.3 (Crewel-DQC plan, section Hold
# at FF on the 1.2 GHz top)
[[goal]]
figure = "hold_slack_ns"
min = 0.006

# No net outside release 1.4's change is routed again: its own nets are the
# new ones and the released nets that it joins or cuts.
[[goal]]
figure = "nets_rerouted"
max = 38

# Lanes and memories
[[macro]]
name = "dqc_lane"
lef = "$build/g1200/r142/dqc_lane/views/dqc_lane.lef"
gds = "$build/g1200/r142/dqc_lane/change.gds"
lib = { slow = "$build/g1200/r142/dqc_lane/views/dqc_lane.SS.lib", typical = "$build/g1200/r142/dqc_lane/views/dqc_lane.TT.lib", fast = "$build/g1200/r142/dqc_lane/views/dqc_lane.FF.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# Scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flops are swapped for scan flops and stitched into chains after placement"

# Nothing is transferred while the chains shift, so every port gets 4 ns of
# the 10-ns shift period each way.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Core resets at the grade's minimum, at many phases of both clocks and in
# mid-traffic, and both resets together at the power-up rule's limit
# (grades/g1200/README.rst). The main bench's resets all fall at one phase
# of pclk at 833 ps.
[[extra_bench]]
top = "dqc_reset_tb"
files = ["$build/g1200/r142/src/grades/g1200/dqc_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=minimum", "+test=lengths", "+test=traffic +seed=1", "+test=traffic +seed=2",
            "+test=apply_pending", "+test=joint"]

# Unread inputs
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words at word addresses, so the byte address bits are never read"

# Crossings
# The core clock and the APB clock are asynchronous. Every level crosses
# through a two-flop synchronizer, and the configuration is copied into the
# core only once its apply request has crossed.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apply_request", "u_apb.error_acknowledge"]
to = ["u_control.u_apply_request_sync.stage1", "u_control.u_error_sender.u_acknowledge_sync.stage1"]
reason = "apply request and error acknowledges from the APB registers into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.apply_ack", "u_control.apply_busy", "u_control.applied", "u_control.idle",
        "u_column0.west_return", "u_control.results_gray", "u_control.u_error_sender.request"]
to = ["u_apb.u_apply_status_sync.stage1", "u_apb.u_status_sync.stage1",
      "u_apb.u_error_request_sync.stage1", "u_apb.u_results_sync.stage1"]
reason = "apply state, idle status, the Gray-coded result count and the error requests from the core into the APB registers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage2"]
to = ["u_apb.u_results_event.u_core_running_sync.stage1"]
reason = "the core's synchronized reset level into the APB side, which holds off the results-reached compare while the count may read wrong"

[[crossing]]
scheme = "qualified"
from = ["u_apb.config_pairs", "u_apb.config_columns", "u_apb.config_offsets", "u_apb.config_lane_enable"]
to = ["u_control.shadow_pairs", "u_control.shadow_columns", "u_control.shadow_offsets", "u_control.shadow_lane_enable"]
reason = "CONFIG and LANE_EN are copied in the cycle that the synchronized apply request arrives, and writes to them are refused while the request is up"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage1"]
modes = ["func"]
reason = "the core reset is asserted at any time and released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset_sync.stage1"]
modes = ["func"]
reason = "the APB reset is asserted at any time and released through its own synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "the lanes' scan flops ignore their scan data while scan_en is held low, and the chains shift only in the shift mode"

[[crossing]]
scheme = "static"
from = ["u_lane*.result_data[31]", "u_lane*.result_data[63]", "u_lane*.result_data[95]", "u_lane*.result_data[127]"]
to = ["u_column*.slot_data[31]", "u_column*.slot_data[63]", "u_column*.slot_data[95]", "u_column*.slot_data[127]"]
reason = "bit 31 of each 32-bit field of a lane result is tied low inside the lane, so the lane's timing view gives it no clock"

# Power window
# The workload run also applies, checks and idles around its sustained job,
# so power and IR drop are taken over the sustained job alone, between the
# two times that the bench prints.
[power]
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"
