# Spare clusters for release 1.3: the mix, the cluster places and the cells
# Spare names start with SPARE_PREFIX, and each cluster is named by its
# number, so the inventory and the checks find them by name.

set spare_prefix $env(SPARE_PREFIX)
set spare_logic_vt $env(SPARE_LOGIC_VT)
set spare_flop_vt $env(SPARE_FLOP_VT)

# Mix
# Inputs of flops and clock gates are tied low, logic inputs high. The top's
# clusters also hold an x4 buffer for the spine's long nets.
proc spare_mix {} {
  set logic $::spare_logic_vt
  set flop $::spare_flop_vt
  set mix [list \
    sdf0 SDFHx1_ASAP7_75t_$flop low \
    sdf1 SDFHx1_ASAP7_75t_$flop low \
    icg ICGx1_ASAP7_75t_$flop low \
    nand NAND2x1_ASAP7_75t_$logic high \
    nor NOR2x1_ASAP7_75t_$logic high \
    inv0 INVx1_ASAP7_75t_$logic high \
    inv1 INVx1_ASAP7_75t_$logic high \
    aoi AOI21x1_ASAP7_75t_$logic high \
    oai OAI21x1_ASAP7_75t_$logic high \
    mux AO22x1_ASAP7_75t_$logic high \
    xor XOR2x2_ASAP7_75t_$logic high \
    buf BUFx2_ASAP7_75t_$logic high \
    delay HB1xp67_ASAP7_75t_$logic high]
  if {$::env(SPARE_STRONG) ne ""} {
    lappend mix strong BUFx4_ASAP7_75t_$logic high
  }
  return $mix
}

proc spare_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name in the libraries read"
  }
  return $master
}

proc master_area {master} {
  return [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
}

proc cluster_area {} {
  set area [expr {[master_area [spare_master TIELOx1_ASAP7_75t_$::spare_logic_vt]] \
    + [master_area [spare_master TIEHIx1_ASAP7_75t_$::spare_logic_vt]]}]
  foreach {kind cell tie} [spare_mix] {
    set area [expr {$area + [master_area [spare_master $cell]]}]
  }
  return $area
}

# Utilization as sign-off counts it: every cell but fill, and the macros,
# over the core
proc utilization {} {
  set used 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
      set used [expr {$used + [master_area $master]}]
    }
  }
  set core [$::block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1.0e6}]
  return [expr {100.0 * $used / $core_area}]
}

# Region
# The lane's strip lies between its west and east memories and no lower
# than they reach, since the logic ends there. The top's spine lies between
# the north and south rows of lanes.
proc spare_region {} {
  set core [$::block getCoreArea]
  set x0 [$core xMin]
  set x1 [$core xMax]
  set y0 [$core yMin]
  set y1 [$core yMax]
  set middle_x [expr {($x0 + $x1) / 2}]
  set middle_y [expr {($y0 + $y1) / 2}]
  set strip_y0 $y1
  set strip_y1 $y0
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$::env(SPARE_REGION) eq "strip"} {
      if {[$box xMax] <= $middle_x} {
        set x0 [expr {max($x0, [$box xMax])}]
      } elseif {[$box xMin] >= $middle_x} {
        set x1 [expr {min($x1, [$box xMin])}]
      }
      set strip_y0 [expr {min($strip_y0, [$box yMin])}]
      set strip_y1 [expr {max($strip_y1, [$box yMax])}]
    } else {
      if {[$box yMax] <= $middle_y} {
        set y0 [expr {max($y0, [$box yMax])}]
      } elseif {[$box yMin] >= $middle_y} {
        set y1 [expr {min($y1, [$box yMin])}]
      }
    }
  }
  if {$::env(SPARE_REGION) eq "strip" && $strip_y0 < $strip_y1} {
    set y0 $strip_y0
    set y1 $strip_y1
  }
  return [list $x0 $y0 $x1 $y1]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

# Control registers, by the patterns of SPARE_CONTROL
proc control_registers {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    set name [$inst getName]
    foreach pattern $::env(SPARE_CONTROL) {
      if {[string match $pattern $name]} {
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        lappend found [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  return $found
}

proc nearest_distance {x y centers} {
  set best inf
  foreach center $centers {
    lassign $center cx cy
    set best [expr {min($best, hypot($x - $cx, $y - $cy))}]
  }
  return $best
}

# A grid point inside a placement blockage or a macro moves along the row
# to the nearest place 2 um clear of it.
proc clear_place {x y x0 x1} {
  set boxes {}
  foreach blockage [$::block getBlockages] {
    lappend boxes [$blockage getBBox]
  }
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  set clearance 2000
  foreach box $boxes {
    if {$x > [$box xMin] - $clearance && $x < [$box xMax] + $clearance
        && $y > [$box yMin] - $clearance && $y < [$box yMax] + $clearance} {
      set west [expr {[$box xMin] - $clearance}]
      set east [expr {[$box xMax] + $clearance}]
      if {($x - $west <= $east - $x && $west > $x0) || $east >= $x1} {
        set x $west
      } else {
        set x $east
      }
    }
  }
  return [list $x $y]
}

# Places
# Part of the clusters goes to the control registers, each in turn to the
# register farthest from every cluster so far, which bounds the distance
# from any control register to its nearest cluster. The rest lie on an even
# grid over the region.
proc cluster_places {count control_share} {
  lassign [spare_region] x0 y0 x1 y1
  set registers [control_registers]
  set control_count [expr {min([llength $registers], int(round($count * $control_share)))}]
  set grid_count [expr {$count - $control_count}]

  set centers {}
  set width [expr {double($x1 - $x0)}]
  set height [expr {double($y1 - $y0)}]
  if {$grid_count > 0} {
    set columns [expr {max(1, int(round(sqrt($grid_count * $width / $height))))}]
    set rows [expr {int(ceil(double($grid_count) / $columns))}]
    for {set index 0} {$index < $grid_count} {incr index} {
      set column [expr {$index % $columns}]
      set row [expr {$index / $columns}]
      lassign [clear_place [expr {int($x0 + ($column + 0.5) * $width / $columns)}] \
        [expr {int($y0 + ($row + 0.5) * $height / $rows)}] $x0 $x1] x y
      lappend centers [list $x $y grid]
    }
  }

  for {set index 0} {$index < $control_count} {incr index} {
    set farthest {}
    set distance -1
    foreach register $registers {
      lassign $register name x y
      set gap [nearest_distance $x $y $centers]
      if {$gap > $distance} {
        set distance $gap
        set farthest [list $x $y control]
      }
    }
    lappend centers $farthest
  }
  return $centers
}

# Cells
# Each cluster's cells start at its place and the legalizer spreads them
# into the free sites around it.
proc spare_cluster {index x y kind} {
  set stem [format "%s%02d" $::spare_prefix $index]
  set low_cell [odb::dbInst_create $::block [spare_master TIELOx1_ASAP7_75t_$::spare_logic_vt] ${stem}_tie_low]
  set high_cell [odb::dbInst_create $::block [spare_master TIEHIx1_ASAP7_75t_$::spare_logic_vt] ${stem}_tie_high]
  set low [odb::dbNet_create $::block ${stem}_low]
  set high [odb::dbNet_create $::block ${stem}_high]
  [$low_cell findITerm L] connect $low
  [$high_cell findITerm H] connect $high
  set cells [list $low_cell $high_cell]

  foreach {name cell tie} [spare_mix] {
    set inst [odb::dbInst_create $::block [spare_master $cell] ${stem}_$name]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [expr {$tie eq "low" ? $low : $high}]
      }
    }
    lappend cells $inst
  }

  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    lappend ::spare_cells $inst
  }
  foreach net [list $low $high] {
    $net setSigType SIGNAL
    $net setDoNotTouch 1
  }
  lappend ::spare_clusters [list $stem $x $y $kind]
}
