# Congestion beside the keep-out
# The spine narrows to a passage west and one east of the keep-out, which all
# the through traffic shares. Demand over capacity is summed over the
# passages' gcells on each layer, with the share of gcells that are full, and
# over the same spine columns 110 um further south for comparison.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set spine_low 0
set spine_high [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set spine_high [expr {min($spine_high, [$box xMin])}]
  } else {
    set spine_low [expr {max($spine_low, [$box xMax])}]
  }
}
set grid [$block getGCellGrid]

proc passage_load {grid layer left right low high skip_left skip_right} {
  set demand 0.0
  set capacity 0.0
  set cells 0
  set full 0
  foreach x [$grid getGridX] {
    if {$x < $left || $x >= $right || ($x >= $skip_left && $x < $skip_right)} continue
    set column [$grid getXIdx $x]
    foreach y [$grid getGridY] {
      if {$y < $low || $y >= $high} continue
      set row [$grid getYIdx $y]
      set used [$grid getUsage $layer $column $row]
      set room [$grid getCapacity $layer $column $row]
      set demand [expr {$demand + $used}]
      set capacity [expr {$capacity + $room}]
      incr cells
      if {$used >= $room} {
        incr full
      }
    }
  }
  list [expr {$capacity > 0 ? 100.0 * $demand / $capacity : 0.0}] [expr {100.0 * $full / max($cells, 1)}]
}

set report [open $reports.congestion.rpt w]
puts $report [format "keep-out %.3f %.3f %.3f %.3f um, spine %.3f to %.3f um" \
  {*}[lmap value [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax] $spine_low $spine_high] {
    expr {$value / double($dbu)}
  }]]
puts $report [format "%-6s %25s %25s" layer "beside the keep-out (%)" "spine 110 um south (%)"]
puts $report [format "%-6s %12s %12s %12s %12s" "" demand "full gcells" demand "full gcells"]
set south_shift [expr {110 * $dbu}]
foreach layer_name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set beside [passage_load $grid $layer $spine_low $spine_high [$keepout yMin] [$keepout yMax] \
    [$keepout xMin] [$keepout xMax]]
  set south [passage_load $grid $layer $spine_low $spine_high [expr {[$keepout yMin] - $south_shift}] \
    [expr {[$keepout yMax] - $south_shift}] 0 0]
  puts $report [format "%-6s %12.1f %12.1f %12.1f %12.1f" $layer_name {*}$beside {*}$south]
}
close $report
