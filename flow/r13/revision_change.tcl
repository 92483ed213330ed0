# A metal-only change of the revision, on a copy of a release 1.3 top
# Each bit whose value changes moves its net from one revision cell to its
# neighbour, and only those nets are routed again. No cell is added, moved
# or resized, so the change touches the metal and via layers alone.

source flow/common/open.tcl
set ::clock_tree_built 1
set block [ord::get_db_block]
set revision [expr {$env(REVISION)}]

source tools/hooks/eco_route.tcl
eco_begin

set moved 0
for {set bit 0} {$bit < 8} {incr bit} {
  set high [$block findInst "u_revision.g_bit\\\[$bit\\\].u_high"]
  set low [$block findInst "u_revision.g_bit\\\[$bit\\\].u_low"]
  if {$high eq "NULL" || $low eq "NULL"} {
    error "revision change: no revision cells for bit $bit"
  }
  set high_pin [$high findITerm H]
  set low_pin [$low findITerm L]
  set net [expr {[$high_pin getNet] ne "NULL" ? [$high_pin getNet] : [$low_pin getNet]}]
  set want [expr {($revision >> $bit) & 1}]
  set from [expr {$want ? $low_pin : $high_pin}]
  set to [expr {$want ? $high_pin : $low_pin}]
  if {[$from getNet] eq "NULL"} {
    continue
  }
  set held [list [$net isDoNotTouch] [$high isDoNotTouch] [$low isDoNotTouch]]
  $net setDoNotTouch 0
  $high setDoNotTouch 0
  $low setDoNotTouch 0
  $from disconnect
  $to connect $net
  $net setDoNotTouch [lindex $held 0]
  $high setDoNotTouch [lindex $held 1]
  $low setDoNotTouch [lindex $held 2]
  incr moved
}

set summary [eco_place_and_route [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $env(STAGE_OUT).drc.rpt]]
puts [format "revision change: %d bits moved to revision 0x%02x, %s" $moved $revision $summary]

source flow/common/save.tcl
write_verilog -remove_cells [get_lib_cells {*/FILLER* */DECAP* */TAPCELL*}] $env(STAGE_OUT).v
