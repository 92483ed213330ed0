# Release 1.4.2 on a release 1.3 lane: the layout that flow/r141/branches.py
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

# Rules and wiring, as release 1.4.1's stage judges them
source tools/hooks/branch_route.tcl
layout_check $out.drc.rpt
set file [open $out.drc.rpt]
set markers [regexp -all -line {^violation type: (?!Overlap$|DeadEnd$|Tie$)} [read $file]]
close $file
puts "change: $markers routing rule markers and opens"
if {$markers} {
  error "change: the merged layout breaks the rules or the wiring"
}

# Hold at FF over the whole lane, against which the change is judged
proc low_hold {} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -scenes $::env(FAST_CORNER) -slack_max $::env(HOLD_MARGIN) \
                      -group_path_count 1000 -endpoint_path_count 1] {
    dict set ends [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
  }
  return $ends
}

# The worst paths through each net of the change
proc through {net_name delay corner} {
  set paths [find_timing_paths -path_delay $delay -scenes $corner -through [get_nets [string map {[ \\[ ] \\]} $net_name]] \
    -group_path_count 1]
  if {![llength $paths]} {
    return [list 1e9 -]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Before: release 1.3's parasitics, which lack the new branches
set start_spef [string range $env(START_DEF) 0 end-4]
foreach corner $scene_corners {
  read_spef -corner $corner $start_spef.$corner.spef
}
set hold_before [low_hold]
set worst_before [list [sta::worst_slack -max] [sta::worst_slack -min]]

# After: the merged layout's own
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $out.$corner.spef
}
foreach corner $scene_corners {
  read_spef -corner $corner $out.$corner.spef
}

# An endpoint below the hold margin that the change made more than 0.5 ps
# worse is a miss: nothing here can repair it.
set hold_after [low_hold]
set misses 0
dict for {pin slack} $hold_after {
  if {![dict exists $hold_before $pin] || $slack < [dict get $hold_before $pin] - 0.5} {
    set then [expr {[dict exists $hold_before $pin] ? [format %.1f [dict get $hold_before $pin]] : "over the margin"}]
    puts [format "change: hold at %s of %s went from %s to %.1f ps, under the %.1f-ps margin" \
      $env(FAST_CORNER) $pin $then $slack $env(HOLD_MARGIN)]
    incr misses
  }
}
puts [format "change: setup %.1f ps and hold %.1f ps with release 1.3's parasitics, %.1f and %.1f ps with the change's" \
  {*}$worst_before [sta::worst_slack -max] [sta::worst_slack -min]]

foreach net_name $env(CHANGED_NETS) {
  lassign [through $net_name max $env(TIMING_CORNER)] setup setup_end
  lassign [through $net_name min $env(FAST_CORNER)] hold hold_end
  puts [format "change: through %s setup %.1f ps at %s (%s), hold %.1f ps at %s (%s)" $net_name \
    $setup $env(TIMING_CORNER) $setup_end $hold $env(FAST_CORNER) $hold_end]
  if {$setup < 0 || $hold < $env(HOLD_MARGIN)} {
    incr misses
  }
  set net [$block findNet $net_name]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [string map {[ \\[ ] \\]} [$iterm getName]]] slew_max]
      if {$slew > $env(DATA_SLEW_LIMIT)} {
        puts [format "change: %s slew %.1f ps at %s, over %.1f ps" $net_name $slew [$iterm getName] $env(DATA_SLEW_LIMIT)]
        incr misses
      }
    }
  }
}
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
