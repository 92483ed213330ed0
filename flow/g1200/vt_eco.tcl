# Threshold ECO of the 1.2 GHz grade on a routed level

# A swap keeps every pin and wire, so the last setup and transition misses
# are mended here without routing. The late cells go to LVT, then to SLVT
# within the share, and the drivers of nets over the transition limit to
# SLVT. Cells with little hold slack stay, among them the hold repair's
# delay cells on the port paths. The fill is placed again, so that each gap takes the flavour of its
# neighbours.
source flow/g1200/vt.tcl
set vt_margin $env(VT_ECO_MARGIN)
set vt_hold_guard $env(VT_HOLD_GUARD)
set vt_slvt_share $env(VT_SLVT_SHARE)

vt_report "ECO before"
lassign [vt_census_share] slvt total
set room [expr {int(floor($vt_slvt_share / 100.0 * $total)) - $slvt}]

# Late cells
set to_lvt 0
set to_slvt 0
foreach entry [vt_late_cells $vt_margin $vt_hold_guard] {
  lassign $entry inst slack may_slvt
  set flavour [vt_flavour [[$inst getMaster] getName]]
  if {$flavour eq "R"} {
    incr to_lvt [vt_swap $inst L]
  } elseif {$flavour eq "L" && $may_slvt && $to_slvt < $room} {
    incr to_slvt [vt_swap $inst SL]
  }
}
puts "vt: ECO: $to_lvt late cells to LVT, $to_slvt to SLVT"

# Drivers of slow transitions
with_output_to_variable limits {
  report_check_types -max_slew -violators
}
set drivers 0
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $limits] {
  set net [sta::find_pin $pin]
  if {$net eq "NULL" || $net eq ""} {
    continue
  }
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects [get_pins $pin]]]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set flavour [vt_flavour [[$inst getMaster] getName]]
      if {$flavour ne "" && $flavour ne "SL" && ![[$inst getMaster] isSequential]} {
        incr drivers [vt_swap $inst SL]
      }
    }
  }
}
puts "vt: ECO: $drivers drivers of slow transitions to SLVT"
vt_report "ECO after"

# Fill
remove_fillers
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
