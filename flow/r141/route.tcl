# Scratch route of release 1.4.1's new branches alone
# Every released net's wiring near the change stands as an obstruction, each
# joined net's kept wiring on M2 to M4 as a port that its new pins are routed
# to, and the router may use M2 to M4 inside the window only. The result is
# read back by flow/r141/branches.py merge; this database is thrown away.

read_db $env(STAGE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
source $env(SCRATCH)

# Nets to route
set keep {}
foreach route $scratch_routes {
  lassign $route net_name branch pins
  if {$branch ne $net_name} {
    set net [odb::dbNet_create $block $branch]
    $net setSigType SIGNAL
    foreach pin $pins {
      lassign $pin inst_name pin_name
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      [$iterm getInst] setDoNotTouch 0
      [$iterm getNet] setDoNotTouch 0
      $iterm disconnect
      $iterm connect $net
    }
  }
  lappend keep $branch
}

# The kept wiring of each joined net, as its branch's port
set branch_of {}
foreach route $scratch_routes {
  dict set branch_of [lindex $route 0] [lindex $route 1]
}
foreach port $scratch_ports {
  lassign $port net_name boxes
  set net [$block findNet [dict get $branch_of $net_name]]
  set bterm [odb::dbBTerm_create $net "kept_[$net getName]"]
  $bterm setIoType INPUT
  set bpin [odb::dbBPin_create $bterm]
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
  }
  $bpin setPlacementStatus FIRM
}

# Everything else goes from the scratch design.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set removed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getName] in $keep} {
    continue
  }
  $net setDoNotTouch 0
  odb::dbNet_destroy $net
  incr removed
}
puts "route: $removed nets taken out, [llength $keep] to route"

# Obstructions: released shapes, and the die outside the window
foreach box $scratch_obstructions {
  lassign $box layer x1 y1 x2 y2
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
}
set die [$block getDieArea]
lassign $scratch_window wx1 wy1 wx2 wy2
foreach layer {M2 M3 M4} {
  set tech_layer [$tech findLayer $layer]
  odb::dbObstruction_create $block $tech_layer [$die xMin] [$die yMin] [$die xMax] $wy1
  odb::dbObstruction_create $block $tech_layer [$die xMin] $wy2 [$die xMax] [$die yMax]
  odb::dbObstruction_create $block $tech_layer [$die xMin] $wy1 $wx1 $wy2
  odb::dbObstruction_create $block $tech_layer $wx2 $wy1 [$die xMax] $wy2
}
puts "route: [llength $scratch_obstructions] obstructions in the window"

source tools/hooks/branch_route.tcl
set_routing_layers -signal M2-M4
global_route -critical_nets_percentage 0
branch_route M2 M4 $env(ROUTE_SEED) $env(STAGE_OUT).drc.rpt
write_def $env(STAGE_OUT).def

# Markers here may be against the joined net's own wiring, which stands as
# an obstruction in this copy and is no fault once merged; the merged layout
# is checked against every rule (flow/r141/change.tcl).
set file [open $env(STAGE_OUT).drc.rpt]
set markers [regexp -all -line {^violation type:} [read $file]]
close $file
puts "route: $markers markers left on the new branches in the scratch copy"
