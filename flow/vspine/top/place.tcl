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

# Port buffers left out
# The buffer step passes over an input whose wire the timing-driven global
# placement already buffered, and on the spine such a buffer can stand far
# from the pin (81 um on load_bcast), so the wire from the pin is long and
# the top's timing view, which lumps it into the pin, reads its hold 3 ps
# kinder than the routed top. Each such input gets a buffer at its pin.
set port_buffer BUFx3_ASAP7_75t_L
set reach [ord::microns_to_dbu 5.0]
set added 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  if {$name in {clk pclk}} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set near 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
      set near 1
    }
  }
  if {$near} continue
  set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name port_buffer_$added -net_name port_net_$added]
  incr added
}
puts "place: $added input ports buffered at their pins"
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
