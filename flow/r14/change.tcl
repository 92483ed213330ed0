# Release 1.4 on a release 1.3 top: OVERRUN and revision 0x03 in the metal
# layers alone, from the edits that flow/r14/difference.py derived

set sdc_file $env(SDC_FILE)
source flow/common/open.tcl
set ::clock_tree_built 1
source flow/common/scenes.tcl
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
set block [ord::get_db_block]
set reports $env(STAGE_OUT)
set route_args [list -bottom_routing_layer [lindex [split $env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $env(SIGNAL_LAYERS) -] 1] -output_drc $reports.drc.rpt]

# Every cell, fill included, is held where it is.
array set start {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set start([$inst getName]) [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  $inst setPlacementStatus LOCKED
}
puts "change: [array size start] cells held"

# Hold at the start, from release 1.3's own parasitics, so that the repair
# below leaves alone the endpoints that the change did not move
set hold_margin $env(HOLD_MARGIN)
set start_spef [string range $env(STAGE_IN) 0 end-4]
foreach corner $scene_corners {
  read_spef -corner $corner $start_spef.$corner.spef
}
array set start_hold {}
foreach path_end [find_timing_paths -path_delay min -scenes $env(FAST_CORNER) -slack_max $hold_margin \
                    -group_path_count 100 -endpoint_path_count 1] {
  set start_hold([get_full_name [get_property $path_end endpoint]]) [get_property $path_end slack]
}
puts [format "change: %d endpoints below the %.1f-ps hold margin at the start, worst %.1f ps" \
  [array size start_hold] $hold_margin [sta::worst_slack -min]]

source tools/hooks/eco_route.tcl
eco_begin

# Edits
set changed_nets {}

proc r14_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "change: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
}

proc r14_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "change: no $inst_name or no $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: $inst_name has no pin $pin"
  }
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::changed_nets [$old getName]
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  lappend ::changed_nets $net_name
}

# Each revision bit whose value changes moves its net to the other cell of
# its pair.
proc r14_revision {value} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [$::block findInst "u_revision.g_bit\\\[$bit\\\].u_high"]
    set low [$::block findInst "u_revision.g_bit\\\[$bit\\\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
      error "change: no revision cells for bit $bit"
    }
    set high_pin [$high findITerm H]
    set low_pin [$low findITerm L]
    set net [expr {[$high_pin getNet] ne "NULL" ? [$high_pin getNet] : [$low_pin getNet]}]
    set want [expr {($value >> $bit) & 1}]
    set from [expr {$want ? $low_pin : $high_pin}]
    set to [expr {$want ? $high_pin : $low_pin}]
    if {[$from getNet] eq "NULL"} {
      continue
    }
    set held [list [$net isDoNotTouch] [$high isDoNotTouch] [$low isDoNotTouch]]
    foreach object [list $net $high $low] {
      $object setDoNotTouch 0
    }
    $from disconnect
    $to connect $net
    $net setDoNotTouch [lindex $held 0]
    $high setDoNotTouch [lindex $held 1]
    $low setDoNotTouch [lindex $held 2]
    lappend ::changed_nets [$net getName]
    puts "change: revision bit $bit moved to [[$to getInst] getName]"
  }
}

source $env(EDITS)
set summary [eco_place_and_route $route_args]
puts "change: edits routed, $summary"

# Spares for repair
# A spare is free while every input sits on its cluster's tie nets and its
# output drives nothing.
proc free_spare {role x y} {
  set best {}
  set best_distance 1e12
  foreach inst [$::block getInsts] {
    if {![regexp "^(spare_\\d+)_$role\$" [$inst getName] -> cluster]} {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      } elseif {[$iterm isInputSignal] && $net ne "NULL" && ![string match "${cluster}_*" [$net getName]]} {
        set free 0
      }
    }
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "change: no free spare $role near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
  }
  return $best
}

# Puts a spare buffer or delay cell in front of the given input pins, from
# the cluster nearest the given place
proc spare_in_front {role iterms label x y} {
  set first [lindex $iterms 0]
  set spare [free_spare $role $x $y]
  set net [$first getNet]
  set name "r14_${label}"
  set suffix 0
  while {[$::block findNet $name] ne "NULL"} {
    incr suffix
    set name "r14_${label}_$suffix"
  }
  r14_net $name
  foreach iterm $iterms {
    r14_connect [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name
  }
  r14_connect [$spare getName] A [$net getName]
  r14_connect [$spare getName] Y $name
  puts "change: [$spare getName] in front of [llength $iterms] pins of [$net getName]"
  return $spare
}

# Parasitics
proc extract {} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  foreach corner {SS TT FF} {
    write_spef $::env(STAGE_OUT).$corner.spef
  }
  foreach corner $::scene_corners {
    read_spef -corner $corner $::env(STAGE_OUT).$corner.spef
  }
}

# Endpoints of the change
# Instance names hold brackets, which a pin pattern must escape.
proc sta_pin {name} {
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

set flop [$block findInst $r14_flop]
set endpoints {}
foreach {inst_name pin} [concat [list $r14_flop D $r14_flop SI] $r14_endpoints] {
  lappend endpoints "$inst_name/$pin"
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

# Hold and slew repair, with spare cells only
set slew_limit $env(DATA_SLEW_LIMIT)
set repairs 0
for {set round 1} {$round <= 3} {incr round} {
  extract

  # The router moves released nets beside the changed ones, so any endpoint
  # below the margin joins the list.
  foreach path_end [find_timing_paths -path_delay min -scenes $env(FAST_CORNER) -slack_max $hold_margin \
                      -group_path_count 100 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[info exists start_hold($pin)] && $slack >= $start_hold($pin) - 0.5} {
      continue
    }
    if {$pin ni $endpoints} {
      lappend endpoints $pin
    }
  }
  set inserted 0
  foreach pin $endpoints {
    set slack [hold_slack $pin $env(FAST_CORNER)]
    set setup [setup_slack $pin $env(TIMING_CORNER)]
    puts [format "change: round %d, %s hold %.1f ps at %s, setup %.1f ps at %s" $round $pin $slack $env(FAST_CORNER) \
      $setup $env(TIMING_CORNER)]
    if {$slack < $hold_margin && $setup < $env(HOLD_SETUP_ROOM)} {
      error "change: $pin misses the hold margin, and has no room for a delay cell"
    }
    if {$slack < $hold_margin} {
      set inst [$block findInst [file dirname $pin]]
      lassign [$inst getLocation] x y
      spare_in_front delay [list [$inst findITerm [file tail $pin]]] hold $x $y
      incr inserted
    }
  }
  foreach net_name [lsort -unique $changed_nets] {
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [string match spare_* $net_name]} {
      continue
    }
    set worst 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [get_property [sta_pin [$iterm getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
      }
    }
    # The loads that the change added take a buffer of the cluster nearest
    # the driver, so that the released loads keep their short wire.
    if {$worst > $slew_limit} {
      set loads {}
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal] && [string match spare_* [[$iterm getInst] getName]]} {
          lappend loads $iterm
        }
      }
      if {$driver eq "" || ![llength $loads]} {
        error "change: $net_name is over the slew limit, and has no driver or no new loads to split off"
      }
      puts [format "change: %s slew %.1f ps over %.1f ps" $net_name $worst $slew_limit]
      lassign [$driver getLocation] x y
      if {[catch {spare_in_front strong $loads slew $x $y}]} {
        spare_in_front buf $loads slew $x $y
      }
      incr inserted
    }
  }
  incr repairs $inserted
  if {!$inserted} {
    break
  }
  set summary [eco_place_and_route $route_args]
  puts "change: round $round, $inserted spares joined, $summary"
}

# The spare flop's clock leaf, against the limit and REACHED's arrival
set clock_pin "$r14_flop/CLK"
set leaf [[[$flop findITerm CLK] getNet] getName]
set leaf_slew 0
foreach iterm [[$block findNet $leaf] getITerms] {
  if {[$iterm isInputSignal]} {
    set leaf_slew [expr {max($leaf_slew, [get_property [sta_pin [$iterm getName]] slew_max])}]
  }
}
set flop_arrival [get_property [sta_pin $clock_pin] arrival_max_rise]
set reached_arrival [get_property [sta_pin $r14_reached_clock] arrival_max_rise]
puts [format "change: clock leaf %s, slew %.1f ps at %s (%.1f ps in hand), arrival %.1f ps against REACHED's %.1f ps" \
  $leaf $leaf_slew $env(TIMING_CORNER) [expr {$env(CLOCK_SLEW_LIMIT) - $leaf_slew}] $flop_arrival $reached_arrival]
if {$env(CLOCK_SLEW_LIMIT) - $leaf_slew < 15} {
  error "change: the clock leaf keeps less than 15 ps of slew in hand"
}

# Nothing moved, added, removed or resized
set differences 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists start($name)]} {
    puts "change: added $name"
    incr differences
    continue
  }
  lassign $start($name) master x y orient status
  lassign [$inst getLocation] now_x now_y
  if {[[$inst getMaster] getName] ne $master || $now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
    puts "change: $name moved or resized"
    incr differences
  }
  $inst setPlacementStatus $status
}
if {[llength [$block getInsts]] != [array size start]} {
  puts "change: [expr {[array size start] - [llength [$block getInsts]]}] cells removed"
  incr differences
}
if {$differences} {
  error "change: $differences cells differ from the start"
}

source flow/common/save.tcl
write_verilog -remove_cells [get_lib_cells {*/FILLER* */DECAP* */TAPCELL*}] $env(STAGE_OUT).v
extract
foreach corner $scene_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 -digits 1
}
report_check_types -max_slew -max_capacitance -violators -digits 1
puts [format "change: %d nets changed, %d spares joined in repair, setup %.1f ps, hold %.1f ps, %d slew and load misses" \
  [llength [lsort -unique $changed_nets]] $repairs [sta::worst_slack -max] [sta::worst_slack -min] \
  [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
