# Clock leaf nets of one routed level at one corner, for the spare inventory

source [file join [file dirname [info script]] kit.tcl]

set corner $::env(CHECK_CORNER)
set csv $::env(CHECK_CSV)

# Layout and parasitics
read_kit_lefs
foreach lef [env_list CHECK_LEFS $corner] {
  read_lef [kit_file $lef]
}
read_kit_liberty $corner
foreach lib [env_list CHECK_LIBS $corner] {
  read_liberty [kit_file $lib]
}
set def [env_file CHECK_DEF]
read_def $def
set spef [kit_file [string map [list %c $corner] $::env(CHECK_SPEF)]]
read_spef $spef

# Constraints
# As in the clock slew check, the SDC is read after the parasitics with
# clock_tree_built set, since its port budgets count from the built tree.
set ::clock_tree_built 1
set sdc [env_file CHECK_SDC]
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "read $def, $spef and $sdc at $corner"

# Clock slew limits
# The timer's own slew check holds register clock pins to the design's data
# limit, not to the clock-path one, so the limit is read back from the
# constraints as the timer holds them.
set applied [file rootname $csv].sdc
write_sdc $applied
set handle [open $applied]
set limits {}
foreach line [split [read $handle] "\n"] {
  if {![regexp {^set_max_transition\M.*-clock_path ([0-9.]+) \[get_clocks \{?([^\]\}]+)\}?\]} $line -> value names]} {
    continue
  }
  foreach name $names {
    if {![dict exists $limits $name] || $value < [dict get $limits $name]} {
      dict set limits $name $value
    }
  }
}
close $handle

set clocks {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  if {![dict exists $limits $name]} {
    puts "FAIL: the constraints give $name no clock-path slew limit"
    exit 1
  }
  lappend clocks $clock
}
if {![llength $clocks]} {
  puts "FAIL: no clock in the constraints"
  exit 1
}

# Parasitics of the clock nets
set network {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    foreach pin [get_fanout -from $source -flat] {
      dict set network [get_full_name $pin] 1
    }
  }
}
set missing {}
foreach name [parasitic_gaps] {
  if {[dict exists $network $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  puts "FAIL: [llength $missing] clock drivers without parasitics, first [lindex $missing 0]"
  exit 1
}
sta::worst_slack_cmd max

# Port registers
# A register that an input or output port reaches through logic alone is a
# port register. The clock and scan ports are left out, since every
# register of a chain or a domain hangs off them.
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name ni $clock_ports && ![string match scan_* $name]} {
    lappend data_inputs $port
  }
}
set data_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend data_outputs $port
  }
}
set port_registers {}
if {[llength $data_inputs]} {
  foreach pin [get_fanout -from $data_inputs -flat -endpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
if {[llength $data_outputs]} {
  foreach pin [get_fanin -to $data_outputs -flat -startpoints_only] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
puts "port registers: [dict size $port_registers]"

# Latency of the source edge that triggers a register, late
proc latency {pin clock_name source_edge edge_time} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> name edge]} {
        continue
      }
      if {$name eq $clock_name && $edge eq $source_edge} {
        lappend found [expr {[sta::time_sta_ui [$path arrival]] - $edge_time}]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}

# Centre of a box, in microns
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc centre {box} {
  global micron
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# First clock gate above a cell, or none up to the port
proc gate_above {cell} {
  for {set step 0} {$step < 200} {incr step} {
    if {[get_property $cell is_clock_gate]} {
      return [get_full_name $cell]
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [get_nets -quiet -of_objects $inputs]
    if {$net eq ""} {
      return ""
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return ""
    }
    set cell [get_cells -of_objects $driver]
  }
  error "the clock above [get_full_name $cell] does not end"
}

# Register clock pins by net and clock
# Partitions below the level are no sinks, because their own trees lie
# below their pins, and neither are clock gates.
set leaves {}
set unclocked {}
foreach clock $clocks {
  set clock_name [get_name $clock]
  set edge_time(^) [sta::time_sta_ui [lindex [$clock waveform] 0]]
  set edge_time(v) [sta::time_sta_ui [lindex [$clock waveform] 1]]
  foreach {source_edge option} {^ -rise_clock v -fall_clock} {
    foreach pin [all_registers $option $clock -clock_pins] {
      set cell [get_cells -of_objects $pin]
      set net [get_nets -of_objects $pin]
      set key [list [get_full_name $net] $clock_name]
      if {[get_property $cell is_clock_gate]} {
        continue
      }
      if {[get_property $cell is_macro] && [get_property $cell ref_name] ni $kit_macros} {
        dict lappend leaves $key blocks [get_full_name $pin]
        continue
      }
      set late [latency $pin $clock_name $source_edge $edge_time($source_edge)]
      if {$late eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      set port [dict exists $port_registers [get_full_name $cell]]
      set macro [get_property $cell is_macro]
      dict lappend leaves $key sinks [list [get_full_name $pin] $late $port $macro]
    }
  }
}
if {[llength $unclocked]} {
  puts "FAIL: [llength $unclocked] register clock pins without a propagated arrival, first [lindex $unclocked 0]"
  exit 1
}

# Leaf rows
# A leaf's slew is the worst at any pin of its net, the driver's included.
set rows {}
set kinds {}
dict for {key items} $leaves {
  lassign $key net_name clock_name
  set sinks {}
  set blocks 0
  foreach {kind item} $items {
    if {$kind eq "blocks"} {
      incr blocks
    } else {
      lappend sinks $item
    }
  }
  if {![llength $sinks]} {
    continue
  }
  set net [get_nets $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set port [get_ports -quiet -of_objects $net -filter "direction == input"]
  if {[llength $driver] + [llength $port] != 1} {
    puts "FAIL: the clock net $net_name has [expr {[llength $driver] + [llength $port]}] drivers"
    exit 1
  }
  set gate ""
  if {$port ne ""} {
    set kind port
    set driver_name [get_full_name $port]
    set master ""
    lassign [centre [[$block findBTerm $driver_name] getBBox]] x y
  } else {
    set driver_name [get_full_name $driver]
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set library_cell [get_lib_cells -of_objects $cell]
    if {[get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {[get_property $library_cell is_buffer]} {
      set kind buffer
    } elseif {[get_property $library_cell is_inverter]} {
      set kind inverter
    } else {
      set kind logic
    }
    lassign [centre [[sta::sta_to_db_inst $cell] getBBox]] x y
    if {$kind in {buffer inverter}} {
      set gate [gate_above $cell]
    }
  }
  dict incr kinds $kind
  set slew 0.0
  foreach pin [get_pins -of_objects $net] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set arrival [tcl::mathfunc::max {*}[lmap sink $sinks {lindex $sink 1}]]
  set ports [llength [lsearch -all -exact -index 2 $sinks 1]]
  set macros [llength [lsearch -all -exact -index 3 $sinks 1]]
  lappend rows [list $net_name $clock_name $driver_name $master $kind [format %.3f $x] [format %.3f $y] \
    [llength $sinks] $ports $macros $blocks $gate \
    [format %.1f $arrival] [format %.1f $slew] [format %.1f [dict get $limits $clock_name]]]
}
if {![llength $rows]} {
  puts "FAIL: no clock net reaches a register"
  exit 1
}

# Table
proc csv_field {text} {
  if {[regexp {[",]} $text]} {
    return "\"[string map {\" \"\"} $text]\""
  }
  return $text
}
set handle [open $csv w]
puts $handle [join {net clock driver driver_cell kind x_um y_um sinks port_registers macros blocks gate
  arrival_ps slew_ps limit_ps} ,]
foreach row [lsort -index 0 $rows] {
  puts $handle [join [lmap field $row {csv_field $field}] ,]
}
close $handle

foreach clock $clocks {
  set clock_name [get_name $clock]
  set mine [lsearch -all -inline -exact -index 1 $rows $clock_name]
  if {![llength $mine]} {
    puts "$clock_name: no register"
    continue
  }
  set worst [lindex [lsort -real -decreasing -index 13 $mine] 0]
  set latest [lindex [lsort -real -decreasing -index 12 $mine] 0]
  puts [format "%s: %d nets, %d sinks, latest arrival %.1f ps on %s, worst slew %.1f ps on %s (limit %.1f ps)" \
    $clock_name [llength $mine] [tcl::mathop::+ {*}[lmap row $mine {lindex $row 7}]] \
    [lindex $latest 12] [lindex $latest 0] [lindex $worst 13] [lindex $worst 0] [dict get $limits $clock_name]]
}
puts "drivers: [join [lmap {kind count} $kinds {list $kind $count}] {, }]"
puts "wrote [llength $rows] clock nets to $csv"
