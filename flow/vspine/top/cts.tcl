# Clock trees of the vertical-spine top, and timing repair against them

source flow/common/open.tcl
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules

set block [ord::get_db_block]

# Clock wires
# Nets above the leaf buffers route on M6 and M7 and are estimated with
# M6's values. Leaf nets take the signal layers.
set_routing_layers -signal M2-M7 -clock M6-M7
set_wire_rc -clock -layer M6

# Spine
# The west column's lanes are unrotated and the east column's mirrored, so
# the spine lies between the west lanes' east edges and the east lanes' west
# edges.
set lanes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set spine_low 0
set spine_high [[$block getDieArea] xMax]
foreach inst $lanes {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  }
}
set spine_middle [ord::dbu_to_microns [expr {($spine_low + $spine_high) / 2}]]

# Lane clock buffers
# Each lane clock pin gets a buffer of its own in the spine row beside it,
# fixed next to the row's end cap by the lane, so that the wire into the
# lane's M6 pin is a short M6 stub and everything above it is trunk.
set lane_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set end_cap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_L] getWidth]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $lanes {
  set name [$inst getName]
  set lane_box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$mirrored} {
      if {abs([$box xMax] - [$lane_box xMin]) > [ord::microns_to_dbu 1.0]} continue
    } else {
      if {abs([$box xMin] - [$lane_box xMax]) > [ord::microns_to_dbu 1.0]} continue
    }
    set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $row
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no spine row beside $name"
  }
  set row_box [$best getBBox]
  if {$mirrored} {
    set x [expr {[$row_box xMax] - $end_cap_width - [$lane_buffer getWidth]}]
  } else {
    set x [expr {[$row_box xMin] + $end_cap_width}]
  }
  set buffer [insert_buffer -buffer_cell [$lane_buffer getName] -load_pins [get_pins $name/clk] \
    -buffer_name ${name}_clock -net_name ${name}_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  $buffer setOrient [$best getOrient]
  $buffer setLocation $x [$row_box yMin]
  $buffer setPlacementStatus FIRM
}

# Trunk along the middle channel
# The core clock pin is on the west edge in the middle channel. A buffer at
# the pin and repeaters at most 65 um apart carry it east along the channel
# to the root buffer at the spine centre, which drives the balanced tree
# along the spine. Longer runs pass the 75 ps slew limit at SS.
set pin_box [[$block findBTerm clk] getBBox]
set trunk_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set entry_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMin]] + 2.0}]
set segments [expr {int(ceil(($spine_middle - $entry_x) / 65.0))}]
set trunk_stops [list clock_entry $entry_x]
for {set stop 1} {$stop < $segments} {incr stop} {
  lappend trunk_stops clock_repeater$stop [expr {$entry_x + $stop * ($spine_middle - $entry_x) / $segments}]
}
lappend trunk_stops clock_root $spine_middle

set trunk_net clk
foreach {name x} $trunk_stops {
  set buffer [insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets $trunk_net] \
    -location [list $x $trunk_y] -buffer_name $name -net_name clock_trunk]
  set trunk_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]]]
}
set spine_net $trunk_net

# Trees
# The lanes' clock latency comes from their timing views, so the tree holds
# the top's registers back by that much against the lane clock pins.
clock_tree_synthesis -clk_nets [list $spine_net pclk] \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_slew 50 -max_skew 30 -distance_between_buffers 60 -apply_ndr none
global_connect
detailed_placement

# Constraints against the tree
set ::clock_tree_built 1
source flow/common/scenes.tcl
estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
foreach corner $scene_corners {
  report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 1
}
report_tns -min -digits 1

# Setup at SS
# The margin covers the difference between this stage's estimated wires and
# the routed parasitics (runs/flat-timing.rst).
source flow/common/port_buffers.tcl
repair_design
repair_timing -setup -setup_margin 15

# Hold at SS and FF
# Every port path needs about 80 ps of hold at SS, because its budget counts
# from a reference register whose early arrival is set against the late one
# of the register at the port. The delay cells are free for this repair only.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 10
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

detailed_placement
check_placement

# Figures, one corner at a time
estimate_parasitics -placement
foreach corner $scene_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_design_area

source flow/common/save.tcl
