# Repair and legal placement of the vertical-spine top, with its timing at the slow corner

source flow/common/open.tcl
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
set block [ord::get_db_block]

# Revision pairs
# Each bit of the revision byte has a tie-high and a tie-low cell, and only
# the joined one has a load, so the placer leaves the other anywhere. It is
# put on its twin, so that the legalizer sets the two side by side and a
# later revision is a stub in the lowest metal layers. Repair would merge
# the joined tie cells into their neighbours, so all of them and their nets
# are left untouched.
set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_revision\.g_bit\\?\[\d+\\?\]\.u_)(high|low)$} [$inst getName] -> stem kind]} continue
  $inst setDoNotTouch 1
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
    $net setDoNotTouch 1
    continue
  }
  set twin [$block findInst $stem[expr {$kind eq "high" ? "low" : "high"}]]
  if {$twin eq "NULL"} {
    error "place: [$inst getName] has no twin"
  }
  $inst setLocation {*}[$twin getLocation]
  incr pairs
}
if {$pairs != 8} {
  error "place: $pairs revision pairs, not 8"
}

# Repair and legalisation
# Every port gets a buffer of its own beside its pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
check_placement

# Reports, with ideal clocks
set reports $env(STAGE_OUT)
report_design_area
set summary [open $reports.setup.rpt w]
puts $summary [format "corner %s, setup WNS %.1f ps, TNS %.1f ps" $env(TIMING_CORNER) \
  [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $summary
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
  >> $reports.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.limits.rpt

source flow/common/save.tcl

# Congestion from a trial global route, after the database is saved
global_route -allow_congestion -congestion_report_file $reports.overflow.rpt

source flow/vspine/top/congestion.tcl
