# Threshold plan of the 1.2 GHz grade: LVT, then SLVT, on the late cones

# LVT is free, and SLVT may take at most a share of the level's cells.
source flow/g1200/vt.tcl
set vt_lvt_margin $env(VT_LVT_MARGIN)
set vt_slvt_margin $env(VT_SLVT_MARGIN)
set vt_slvt_share $env(VT_SLVT_SHARE)
set vt_rounds 4

vt_report "before"

# LVT on the late cones
set swapped 0
foreach entry [vt_late_cells $vt_lvt_margin] {
  set inst [lindex $entry 0]
  if {[vt_flavour [[$inst getMaster] getName]] eq "R"} {
    incr swapped [vt_swap $inst L]
  }
}
puts "vt: $swapped cells under $vt_lvt_margin ps to LVT"
vt_report "after LVT"

# SLVT on what still misses, worst first, up to the share
for {set round 1} {$round <= $vt_rounds} {incr round} {
  lassign [vt_report "SLVT round $round"] slvt total
  set room [expr {int(floor($vt_slvt_share / 100.0 * $total)) - $slvt}]
  set swapped 0
  foreach entry [vt_late_cells $vt_slvt_margin] {
    if {$swapped >= $room} {
      break
    }
    lassign $entry inst slack may_slvt
    if {$may_slvt && [vt_flavour [[$inst getMaster] getName]] ne "SL"} {
      incr swapped [vt_swap $inst SL]
    }
  }
  puts "vt: round $round: $swapped cells under $vt_slvt_margin ps to SLVT, room for $room"
  if {$swapped == 0} {
    break
  }
}
vt_report "after SLVT"
