# Threshold swaps: the cells' flavours, the late cells and the count

# Every flavour of a cell has the same footprint and pins, so a swap moves
# nothing and leaves the wires as they are. The cells that drive clock
# nets keep their flavour, since a swap there moves the tree's latency.
# Registers and the drivers of memory inputs become LVT at most: each
# launches short paths too, and SLVT there would cost more hold cells than
# the lane has room for.

source tools/hooks/vt_swaps.tcl

proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# Cells below a slack, worst first, with the flavour each has now
proc vt_memory_driver {net} {
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
      return 1
    }
  }
  return 0
}

# Cells below a slack, worst first, each with its slack and whether it may
# become SLVT. With a hold guard, cells on paths with less hold slack than
# that are left out, since a faster cell takes hold slack away.
proc vt_late_cells {margin {hold_guard ""}} {
  set late {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[vt_flavour [$master getName]] eq "" || [$inst isDoNotTouch]} {
      continue
    }
    set worst ""
    set skip 0
    set slvt [expr {![$master isSequential]}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] && ![$iterm isInputSignal]} {
        continue
      }
      if {[$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set skip 1
        break
      }
      if {[$iterm isOutputSignal] && [vt_memory_driver $net]} {
        set slvt 0
      }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || $pin eq ""} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack eq "" || $slack eq "INF"} {
        continue
      }
      if {$hold_guard ne ""} {
        set hold [get_property $pin slack_min]
        if {$hold ne "" && $hold ne "INF" && $hold < $hold_guard} {
          set skip 1
          break
        }
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$skip || $worst eq "" || $worst >= $margin} {
      continue
    }
    lappend late [list $inst $worst $slvt]
  }
  return [lsort -real -index 1 $late]
}

proc vt_swap {inst flavour} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$flavour twin
  if {[[ord::get_db] findMaster $twin] eq "NULL"} {
    return 0
  }
  replace_cell [$inst getName] $twin
  return 1
}

proc vt_census {} {
  set count [dict create R 0 L 0 SL 0 other 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^(TAPCELL|DECAP|FILLER)} [$master getName]]} {
      continue
    }
    set flavour [vt_flavour [$master getName]]
    dict incr count [expr {$flavour eq "" ? "other" : $flavour}]
  }
  return $count
}

proc vt_report {step} {
  set count [vt_census]
  set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL] + [dict get $count other]}]
  puts [format "vt: %s: setup WNS %.1f ps, TNS %.1f ps; RVT %d, LVT %d, SLVT %d (%.1f%%) of %d cells" $step \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [dict get $count R] [dict get $count L] \
    [dict get $count SL] [expr {100.0 * [dict get $count SL] / $total}] $total]
  return [list [dict get $count SL] $total]
}

proc vt_census_share {} {
  set count [vt_census]
  list [dict get $count SL] [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL] + [dict get $count other]}]
}
