# Release 1.3 engineering change on a released routed level: spares, and at
# the top the revision cells and any delay cells for hold

set sdc_file $env(SDC_FILE)
source flow/common/open.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $env(STAGE_OUT)
source flow/r13/spares.tcl
set route_args [list -bottom_routing_layer [lindex [split $env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $env(SIGNAL_LAYERS) -] 1] -output_drc $reports.drc.rpt]

# Released cells
# Every released cell but fill is locked, so that only the new cells move.
array set start {}
foreach inst [$block getInsts] {
  set start([$inst getName]) [$inst getPlacementStatus]
}
set released [array size start]
set locked 0
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "change: $released released cells, $locked locked"
set utilization_before [utilization]

source tools/hooks/eco_route.tcl
eco_begin

# Spares
# A lane takes what fits under its utilization limit, the top a set count.
set spare_cells {}
set spare_clusters {}
set area [cluster_area]
if {[info exists env(SPARE_UTILIZATION)]} {
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  set room [expr {($env(SPARE_UTILIZATION) - $utilization_before) * $core_area / 100.0}]
  set count [expr {int(floor($room / $area))}]
} else {
  set count $env(SPARE_CLUSTERS)
}
puts [format "change: %d clusters of %.3f um2 each" $count $area]
set index 0
foreach place [cluster_places $count $env(SPARE_CONTROL_SHARE)] {
  lassign $place x y kind
  spare_cluster $index $x $y $kind
  incr index
}

# Revision cells and the cone that reads them
if {[info exists env(REVISION)]} {
  source flow/r13/revision.tcl
}

# Placement and routing of the new cells
set summary [eco_place_and_route $route_args]
puts "change: placed and routed, $summary"

# Hold margin at the fast corner
if {[info exists env(HOLD_MARGIN)]} {
  source flow/r13/hold.tcl
}

# Released cells get their own status back, and the rows their fill.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && [$inst getPlacementStatus] eq "LOCKED" && $start($name) ne "LOCKED"} {
    $inst setPlacementStatus $start($name)
  }
}
set fill_cells {}
foreach vt $env(FILL_VTS) {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

# Record
set moved 0
set removed 0
foreach name [array names start] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    if {![string match FILLER_* $name]} {
      incr removed
    }
  }
}
set report [open $reports.spares.rpt w]
puts $report [format "utilization before %.3f%% after %.3f%%" $utilization_before [utilization]]
puts $report "released cells removed: $removed"
foreach cluster $spare_clusters {
  lassign $cluster stem x y kind
  puts $report [format "cluster %s %s %.3f %.3f" $stem $kind [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  puts $report [format "cell %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
foreach inst [$block getInsts] {
  if {![info exists start([$inst getName])] && $inst ni $spare_cells && ![string match FILLER_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts $report [format "added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $report
puts [format "change: utilization %.3f%% -> %.3f%%, %d released cells removed" $utilization_before [utilization] $removed]
if {$removed} {
  error "change: $removed released cells were removed"
}

source flow/common/save.tcl
write_verilog -remove_cells [get_lib_cells {*/FILLER* */DECAP* */TAPCELL*}] $env(STAGE_OUT).v

# Parasitics and figures
# The kit's extraction rules hold one RC model, so the three corners' files
# carry the same values.
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $env(STAGE_OUT).$corner.spef
}
foreach corner $scene_corners {
  read_spef -corner $corner $env(STAGE_OUT).$corner.spef
}
foreach corner $scene_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_design_area
puts [format "change: setup %.1f ps, hold %.1f ps, %d slew and load misses" [sta::worst_slack -max] [sta::worst_slack -min] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
