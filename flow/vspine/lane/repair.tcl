# dqc_lane repair of the vertical-spine floorplan: port buffers, electrical limits, then setup

source flow/common/open.tcl
estimate_parasitics -placement

# Electrical
# The setup repair may remove a port's buffer and rebuffer the net behind
# it, which left load_data[33] straight on four gates of the first run of
# release 2.1, so the port buffers are held, as at the top.
buffer_ports -inputs -outputs
source flow/common/port_buffers.tcl
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_L/H

# Setup
# The multipliers' partial-product stages and the crossbar selects end
# within a few ps of the clock under ideal clocks. The 30 ps margin keeps
# room for the clock tree's skew, which the lane may spend up to 100 ps of.
# Only LVT and RVT are loaded, so no cell becomes SLVT here.
estimate_parasitics -placement
repair_timing -setup -setup_margin 30

source flow/common/save.tcl
