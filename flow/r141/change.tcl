# Release 1.4.1 on a release 1.3 top: the layout that flow/r141/branches.py
# merged, read back, checked against the rules, extracted and timed. Nothing
# is routed or moved here.

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $env(CORNER_LIBS) $env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $env(STAGE_IN)
read_sdc $env(SDC_FILE)
source $env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set block [ord::get_db_block]
set out $env(STAGE_OUT)

# The edit list names the new flop and the change's endpoints; its edits are
# in the layout already.
foreach command {r14_net r14_connect r14_revision} {
  proc $command {args} {}
}
foreach edits $env(EDITS) {
  source $edits
}

# Rules and wiring
# The wiring check also lists overlaps where a new branch lands along a kept
# wire, and dead ends where a patch holds a lone via's metal; both are of
# one net and break no rule, so only opens and rule markers fail the stage.
source tools/hooks/branch_route.tcl
layout_check $out.drc.rpt
set file [open $out.drc.rpt]
set markers [regexp -all -line {^violation type: (?!Overlap$|DeadEnd$|Tie$)} [read $file]]
close $file
puts "change: $markers routing rule markers and opens"
if {$markers} {
  error "change: the merged layout breaks the rules or the wiring"
}

# Instance names hold brackets, which a pin pattern must escape.
proc sta_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc hold_slack {pin corner} {
  set paths [find_timing_paths -path_delay min -scenes $corner -to [sta_pin $pin] -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc setup_slack {pin corner} {
  set paths [find_timing_paths -path_delay max -scenes $corner -to [sta_pin $pin] -group_path_count 1]
  if {![llength $paths]} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# The clock leaf of the new flop, with every register on it
set flop [$block findInst $r14_flop]
set leaf [$block findNet [[[$flop findITerm CLK] getNet] getName]]
set leaf_pins {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend leaf_pins [$iterm getName]
  }
}
proc leaf_arrivals {} {
  set arrivals {}
  foreach pin $::leaf_pins {
    dict set arrivals $pin [get_property [sta_pin $pin] arrival_max_rise]
  }
  return $arrivals
}

# Before: release 1.3's parasitics, which lack the new branches
set start_spef [string range $env(START_DEF) 0 end-4]
foreach corner $scene_corners {
  read_spef -corner $corner $start_spef.$corner.spef
}
set before [leaf_arrivals]

# Hold at FF over the whole design, against which the change is judged
proc low_hold {} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes $::env(FAST_CORNER) -slack_max $::env(HOLD_MARGIN) \
                      -group_path_count 1000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $ends
}
set hold_before [low_hold]
set worst_before [sta::worst_slack -min]

# After: the merged layout's own
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out.$corner.spef
}
foreach corner $scene_corners {
  read_spef -corner $corner $out.$corner.spef
}
set after [leaf_arrivals]

# An endpoint below the hold margin that the change made more than 0.5 ps
# worse is a miss: nothing here can repair it.
set hold_after [low_hold]
set hold_misses 0
dict for {pin slack} $hold_after {
  if {![dict exists $hold_before $pin] || $slack < [dict get $hold_before $pin] - 0.5} {
    set then [expr {[dict exists $hold_before $pin] ? [format %.1f [dict get $hold_before $pin]] : "over the margin"}]
    puts [format "change: hold at %s of %s went from %s to %.1f ps, under the %.1f-ps margin" \
      $env(FAST_CORNER) $pin $then $slack $env(HOLD_MARGIN)]
    incr hold_misses
  }
}
puts [format "change: worst hold at %s %.1f ps with release 1.3's parasitics, %.1f ps with the change's; %d endpoints under the margin, %d of them made worse" \
  $env(FAST_CORNER) $worst_before [sta::worst_slack -min] [dict size $hold_after] $hold_misses]
set leaf_slew 0
foreach pin $leaf_pins {
  set leaf_slew [expr {max($leaf_slew, [get_property [sta_pin $pin] slew_max])}]
  set then [expr {[dict exists $before $pin] ? [format %.1f [dict get $before $pin]] : "-"}]
  puts [format "change: clock leaf %s pin %s arrival %s -> %.1f ps" [$leaf getName] $pin $then [dict get $after $pin]]
}
puts [format "change: clock leaf %s slew %.1f ps at %s (%.1f ps in hand)" [$leaf getName] $leaf_slew \
  $env(TIMING_CORNER) [expr {$env(CLOCK_SLEW_LIMIT) - $leaf_slew}]]
if {$env(CLOCK_SLEW_LIMIT) - $leaf_slew < 15} {
  error "change: the clock leaf keeps less than 15 ps of slew in hand"
}

# Hold and setup at the change's endpoints, and slew on its nets
set misses 0
foreach {inst_name pin} [concat [list $r14_flop D $r14_flop SI] $r14_endpoints] {
  set hold [hold_slack $inst_name/$pin $env(FAST_CORNER)]
  set setup [setup_slack $inst_name/$pin $env(TIMING_CORNER)]
  puts [format "change: %s/%s hold %.1f ps at %s, setup %.1f ps at %s" $inst_name $pin $hold $env(FAST_CORNER) \
    $setup $env(TIMING_CORNER)]
  if {$hold < $env(HOLD_MARGIN) || $setup < 0} {
    incr misses
  }
}
foreach net_name $env(CHANGED_NETS) {
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [sta_pin [$iterm getName]] slew_max]
      if {$slew > $env(DATA_SLEW_LIMIT)} {
        puts [format "change: %s slew %.1f ps at %s, over %.1f ps" $net_name $slew [$iterm getName] $env(DATA_SLEW_LIMIT)]
        incr misses
      }
    }
  }
}
incr misses $hold_misses
if {$misses} {
  error "change: $misses misses of hold, setup or slew on the change"
}

write_db $out.odb.part
write_verilog -remove_cells [get_lib_cells {*/FILLER* */DECAP* */TAPCELL*}] $out.v
foreach corner $scene_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 -digits 1
}
report_check_types -max_slew -max_capacitance -violators -digits 1
puts [format "change: setup %.1f ps, hold %.1f ps, %d slew and load misses" [sta::worst_slack -max] [sta::worst_slack -min] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
file rename -force $out.odb.part $out.odb
