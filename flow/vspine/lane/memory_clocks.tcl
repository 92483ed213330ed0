# dqc_lane memory clock drivers of the vertical-spine floorplan

source flow/common/open.tcl

set block [ord::get_db_block]

# Drive strength
# Each memory's clock buffer is a copy of the leaf buffer nearest to its
# clock pin. Where that leaf is an x4, the memory's clock pin alone takes
# its output past the 75-ps limit (84 ps at the inverse table), so the copy
# gets the x8 that the other memories' leaves have. It stays on its leaf's
# net, so the memory keeps that leaf's arrival within a few picoseconds.
set strong [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
if {$strong eq "NULL"} {
  error "memory_clocks: no BUFx8_ASAP7_75t_L in the libraries"
}
set found 0
foreach inst [$block getInsts] {
  if {![string match *_clock_buffer [$inst getName]]} {
    continue
  }
  incr found
  set master [[$inst getMaster] getName]
  if {![regexp {^BUFx(\d+)} $master -> drive]} {
    error "memory_clocks: [$inst getName] is a $master, not a buffer"
  }
  if {$drive < 8} {
    $inst swapMaster $strong
    puts "memory_clocks: [$inst getName] $master -> [$strong getName]"
  }
}
if {$found != 4} {
  error "memory_clocks: $found memory clock buffers, not 4"
}

detailed_placement
check_placement

estimate_parasitics -placement
report_clock_latency -digits 1

source flow/common/save.tcl
