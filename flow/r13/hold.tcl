# Hold margin at the fast corner
# Each endpoint below the margin gets a delay cell on its worst hold path,
# in front of the input pin there whose setup slack can best take it. The
# endpoint's own data pin often can't, since the port registers' long
# paths end there too.

set hold_margin $env(HOLD_MARGIN)
set setup_room $env(HOLD_SETUP_ROOM)
set delay_cell [get_lib_cells HB1xp67_ASAP7_75t_$env(SPARE_LOGIC_VT)]

proc hold_endpoints {} {
  return [find_timing_paths -path_delay min -scenes $::env(FAST_CORNER) -slack_max $::hold_margin \
    -group_path_count 1000 -endpoint_path_count 1]
}

proc worst_hold {} {
  set paths [find_timing_paths -path_delay min -scenes $::env(FAST_CORNER)]
  return [get_property [lindex $paths 0] slack]
}

# The input pin on the path with the most setup slack, if it has room for
# the delay cell
proc delay_pin {path_end} {
  set best {}
  set best_slack $::setup_room
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack > $best_slack} {
      set best $pin
      set best_slack $slack
    }
  }
  return $best
}

set delay_cells 0
puts [format "hold: worst hold %.1f ps at %s before, margin %.1f ps" [worst_hold] $env(FAST_CORNER) $hold_margin]
for {set round 1} {$round <= 3} {incr round} {
  set endpoints [hold_endpoints]
  if {![llength $endpoints]} {
    break
  }
  set inserted 0
  foreach path_end $endpoints {
    set pin [delay_pin $path_end]
    if {$pin eq ""} {
      puts "hold: no pin on the path to [get_full_name [get_property $path_end endpoint]] has $setup_room ps of setup slack"
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    set inst [$db_pin getInst]
    set net [$db_pin getNet]
    set held [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    set cell [insert_buffer -buffer_cell $delay_cell -load_pins [list [get_full_name $pin]] \
      -buffer_name hold_r13_ -net_name hold_r13_net_]
    $inst setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
    incr inserted
  }
  incr delay_cells $inserted
  if {!$inserted} {
    break
  }
  set summary [eco_place_and_route $route_args]
  puts [format "hold: round %d, %d delay cells, worst hold %.1f ps, %s" $round $inserted [worst_hold] $summary]
}
puts [format "hold: %d delay cells, worst hold %.1f ps at %s" $delay_cells [worst_hold] $env(FAST_CORNER)]
