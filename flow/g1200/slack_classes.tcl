# Worst setup slack at SS by class of path, on a placed or routed level

if {[info exists env(SPEF_IN)]} {
  read_db $env(STAGE_IN)
  foreach lib [concat $env(CORNER_LIBS) $env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_spef $env(SPEF_IN)
  set ::clock_tree_built 1
  read_sdc $env(SDC_FILE)
} else {
  source flow/common/open.tcl
  estimate_parasitics -placement
}

# Classes by the names at their ends; each gives its own worst path, so a
# path may stand in more than one.
if {$env(CLASS_LEVEL) eq "lane"} {
  set classes [list \
    "memory read paths" [list -from [get_pins -of_objects [get_cells {u_*.u_macro}] -filter "direction==output"]] \
    "port paths, in" [list -from [all_inputs -no_clocks]] \
    "port paths, out" [list -to [all_outputs]] \
    "weight and column-value fanout" [list -from [get_cells {u_datapath.weight* u_datapath.value*}]] \
    "accumulator update" [list -to [get_cells *u_accumulators*]] \
    "multiplier arrays" [list -to [get_cells *u_multiplier*]] \
    "all" {}]
} else {
  set classes [list \
    "load bus into the lanes" [list -to [get_pins {u_lane*/load_* u_lane*/flush u_lane*/cfg_*}]] \
    "lane outputs into the merge" [list -from [get_pins {u_lane*/result_* u_lane*/load_ready u_lane*/stat_*}]] \
    "lane inputs from the merge" [list -to [get_pins {u_lane*/result_ready}]] \
    "port paths, in" [list -from [all_inputs -no_clocks]] \
    "port paths, out" [list -to [all_outputs]] \
    "all" {}]
}

set report [open $env(REPORT_OUT) w]
puts $report [format "%-34s %10s  %s" class "slack ps" "worst endpoint"]
foreach {name selection} $classes {
  set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$selection]
  if {![llength $paths]} {
    puts $report [format "%-34s %10s" $name "none"]
    continue
  }
  set path [lindex $paths 0]
  puts $report [format "%-34s %10.1f  %s" $name [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $report
