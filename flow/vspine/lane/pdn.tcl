# dqc_lane power grid of the vertical-spine floorplan: M1 and M2 rails, M5 and M6 straps, pins on M6

source flow/common/open.tcl

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M6 straps are the lane's supply pins, where the top's M7 straps land.
# Both strap layers repeat every 5.4 um (20 rows), VDD and VSS evenly apart.
# The landscape lane has 18 M6 straps a rail, each 152 um long, where the
# first lane had 28 of 97 um, so each carries half as much again of the
# lane's current to the top's M7 straps that cross it every 5.4 um. At the
# first lane's 0.288 um the top read 2.1% of drop at the lanes' centres
# against its 1.7%, so the M6 straps are twice as wide.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.576 -pitch 5.4 -offset 1.35
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Memories
# Their supply pins are M4 stripes, which the M5 straps above cross.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo {1.08 1.08}
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

source flow/common/save.tcl
