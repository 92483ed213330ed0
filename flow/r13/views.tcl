# Views of a release 1.3 level
# The router times a gate's inputs that share one net as switching
# together, which sign-off does not, and a view's hold arcs then read up to
# 30 ps short of the routed level's. They are timed one at a time here.

source tools/hooks/joint_inputs.tcl
time_inputs_apart
source $env(VIEW_SCRIPT)
