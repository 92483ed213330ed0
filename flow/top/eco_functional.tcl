# Functional ECO of the routed top: release 1.1's results-reached event
# The routed release 1.0 top takes the cones of the new and changed registers
# from the synthesized new RTL (flow/top/eco_patch.py). The old cones of the
# changed registers are swept, the new cells go to free sites near the cells
# that they connect to, the new flops hang on the pclk tree and close the
# APB scan chain, and only the touched nets are routed again. Start cells
# keep their places and sizes.

set sdc_file $env(SDC_FILE)
set env(SDC_FILE) $env(EMPTY_SDC)
source flow/common/open.tcl
set ::clock_tree_built 1
set_extraction_rules_file $env(PLATFORM_DIR)/rcx_patterns.rules
set_routing_layers -signal M2-M7 -clock M6-M7
set reports $env(STAGE_OUT)

set db [ord::get_db]
set block [ord::get_db_block]
source $env(ECO_PATCH_TCL)

# Start cells, by name, since fillers may go
array set start {}
foreach inst [$block getInsts] {
  set start([$inst getName]) [$inst getPlacementStatus]
}
set start_count [array size start]

# The router's edit session opens before the edits.
source tools/hooks/eco_route.tcl
eco_begin

# Helpers
proc eco_error {message} {
  puts "eco: $message"
  exit 1
}

proc eco_master {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    eco_error "no cell $name"
  }
  return $master
}

# Names read from a netlist keep their brackets escaped in the database, so
# that a bit of a bus and a name with brackets stay apart; new names follow.
proc db_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name master} {
  set name [db_name $name]
  if {[$::block findInst $name] ne "NULL"} {
    eco_error "$name is already in the design"
  }
  set inst [odb::dbInst_create $::block [eco_master $master] $name]
  lappend ::new_insts $inst
  return $inst
}

proc eco_new_net {name} {
  set name [db_name $name]
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    lappend ::new_nets $net
  }
  return $net
}

proc is_sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]}]
}

proc loads {net} {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend result $iterm
    }
  }
  return $result
}

# An input port's signal is taken behind its port buffer. A port that had
# no load gets a buffer of its own, like its neighbours.
set port_buffer_master BUFx2_ASAP7_75t_R
proc port_signal {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    eco_error "no port $port"
  }
  set net [$bterm getNet]
  set sinks [loads $net]
  if {[llength $sinks] == 1} {
    set buffer [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  if {[llength $sinks] > 0} {
    return $net
  }
  regsub -all {[^A-Za-z0-9]} $port _ stem
  set buffer [eco_inst $::eco_prefix${stem}_buffer $::port_buffer_master]
  [$buffer findITerm A] connect $net
  set out [eco_new_net $::eco_prefix${stem}_buffered]
  [$buffer findITerm Y] connect $out
  lassign [$bterm getFirstPinLocation] found x y
  set ::initial([$buffer getName]) [list $x $y]
  lappend ::port_buffers [$buffer getName]
  return $out
}

array set port_signals {}
proc eco_net {ref} {
  lassign $ref kind name pin
  switch $kind {
    new {
      return [eco_new_net $::eco_prefix$name]
    }
    pin {
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        eco_error "cone leaf $name is not in the routed design"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_error "cone leaf $name/$pin has no net in the routed design"
      }
      return [$iterm getNet]
    }
    port {
      if {![info exists ::port_signals($name)]} {
        set ::port_signals($name) [port_signal $name]
      }
      return $::port_signals($name)
    }
  }
  eco_error "unknown reference $ref"
}

proc eco_connect {inst connections} {
  foreach {pin ref} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      eco_error "[$inst getName] has no pin $pin"
    }
    $iterm connect [eco_net $ref]
  }
}

set new_insts {}
set new_nets {}
set port_buffers {}

# Changed registers: their data pins leave the old cones
set old_nets {}
foreach entry $eco_changed {
  lassign $entry name connections
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    eco_error "changed register $name is not in the routed design"
  }
  foreach {pin ref} $connections {
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
  }
}

# Dead logic
# A cell whose outputs no longer reach a load, a port or a register goes,
# and so do the nets that it leaves unloaded, back to the registers and
# ports. Registers, blocks and port buffers stay.
set removed {}
set rerouted_nets {}
proc sweep {work} {
  while {[llength $work] > 0} {
    set net [$::block findNet [lindex $work end]]
    set work [lrange $work 0 end-1]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]] > 0 || [llength [loads $net]] > 0} {
      lappend ::rerouted_nets [$net getName]
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      lappend drivers [$iterm getInst]
    }
    foreach inst $drivers {
      if {[is_sequential $inst] || [$inst isDoNotTouch]} {
        continue
      }
      set dead 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set other [$iterm getNet]
          if {[llength [$other getBTerms]] > 0 || [llength [loads $other]] > 0} {
            set dead 0
          }
        }
      }
      if {!$dead} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend work [[$iterm getNet] getName]
        }
      }
      lappend ::removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
sweep $old_nets
puts "eco: [llength $removed] cells of the old cones removed"

# New registers, as scan flops like the rest
foreach entry $eco_registers {
  lassign $entry name master connections
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
    eco_error "new register $name is a $master, which has no scan twin here"
  }
  set inst [eco_inst $name SDF${edge}x${drive}_ASAP7_75t_$vt]
  eco_connect $inst $connections
  lappend new_registers $inst
}
foreach entry $eco_changed {
  lassign $entry name connections
  eco_connect [$block findInst $name] $connections
}
foreach entry $eco_cells {
  lassign $entry name master connections
  eco_connect [eco_inst $eco_prefix$name $master] $connections
}
puts "eco: [llength $new_insts] cells and [llength $new_nets] nets added"

# Initial places
# Each new cell starts at the mean of the placed cells that it connects to,
# which the legalizer then moves to free sites nearby.
proc neighbours {inst} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend result [$other getInst]
      }
    }
  }
  return $result
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_insts {
    set name [$inst getName]
    if {$name in $port_buffers} continue
    set sx 0; set sy 0; set n 0
    foreach other [neighbours $inst] {
      set other_name [$other getName]
      if {[info exists initial($other_name)]} {
        lassign $initial($other_name) x y
      } elseif {[$other getPlacementStatus] in {PLACED FIRM LOCKED FIXED COVER}} {
        lassign [$other getLocation] x y
      } else {
        continue
      }
      set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr n
    }
    if {$n > 0} {
      set initial($name) [list [expr {$sx / $n}] [expr {$sy / $n}]]
    }
  }
}
foreach inst $new_insts {
  set name [$inst getName]
  if {![info exists initial($name)]} {
    eco_error "$name connects to no placed cell"
  }
  lassign $initial($name) x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Clock
# The new flops hang on new leaves of the pclk tree: buffers like the leaf
# buffer of the nearest start flop of the domain, on the same branch net, so
# that they see the same insertion delay and the start leaves keep their
# loads and slews.
set pclk_sinks {}
foreach inst [$block getInsts] {
  if {![info exists start([$inst getName])]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
  if {[string match *pclk* [[$clock getNet] getName]] && [is_sequential $inst]} {
    lappend pclk_sinks $inst
  }
}
if {[llength $pclk_sinks] == 0} {
  eco_error "no flop on the pclk tree"
}
proc nearest {x y candidates} {
  set best ""
  set best_distance 1e30
  foreach inst $candidates {
    lassign [$inst getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
set leaf_size 12
set by_place [lsort -command {apply {{a b} {
  lassign $::initial([$a getName]) ax ay
  lassign $::initial([$b getName]) bx by
  expr {$ay < $by ? -1 : ($ay > $by ? 1 : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0)))}
}}} $new_registers]
set groups [expr {([llength $by_place] + $leaf_size - 1) / $leaf_size}]
set per_group [expr {([llength $by_place] + $groups - 1) / $groups}]
for {set group 0} {$group < $groups} {incr group} {
  set members [lrange $by_place [expr {$group * $per_group}] [expr {($group + 1) * $per_group - 1}]]
  set sx 0; set sy 0
  foreach inst $members {
    lassign $initial([$inst getName]) x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]
  }
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  set sink [nearest $cx $cy $pclk_sinks]
  set leaf_net [[$sink findITerm CLK] getNet]
  set leaf_buffer ""
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  if {$leaf_buffer eq "" || ![regexp {^(BUF|CKBUF|CKINV|INV)} [[$leaf_buffer getMaster] getName]]} {
    eco_error "the leaf [$leaf_net getName] has no buffer"
  }
  set input_pin ""
  foreach iterm [$leaf_buffer getITerms] {
    if {[$iterm isInputSignal]} {
      set input_pin $iterm
    }
  }
  set buffer [eco_inst ${eco_prefix}clkbuf_leaf_${group}_pclk [[$leaf_buffer getMaster] getName]]
  [$buffer findITerm [[$input_pin getMTerm] getName]] connect [$input_pin getNet]
  set net [eco_new_net ${eco_prefix}clknet_leaf_${group}_pclk]
  $net setSigType [$leaf_net getSigType]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
  $buffer setPlacementStatus PLACED
  foreach inst $members {
    [$inst findITerm CLK] connect $net
    [$inst findITerm SE] connect [[$sink findITerm SE] getNet]
  }
  puts "eco: leaf $group: [llength $members] new flops on a copy of [$leaf_buffer getName] ([[$leaf_buffer getMaster] getName]) from [[$input_pin getNet] getName]"
}

# Scan
# The new flops close the APB chain, between its last start flop and the
# buffer of its scan-out port, nearest first. A synchronizer's first stage
# never ends the chain.
set chain_out [[$block findBTerm {scan_out[34]}] getNet]
set out_driver ""
foreach iterm [$chain_out getITerms] {
  if {[$iterm isOutputSignal]} {
    set out_driver [$iterm getInst]
  }
}
if {$out_driver eq "" || ![string match BUF* [[$out_driver getMaster] getName]]} {
  eco_error "scan_out\[34\] has no port buffer"
}
# The chain's last flop may reach the port buffer through slew buffers,
# which can also serve the flop's functional loads. The new flops go in at
# the port buffer's input, and buffers left without a load are swept.
set chain_in_iterm [$out_driver findITerm A]
set trace_iterm $chain_in_iterm
set tail_flop ""
for {set step 0} {$step < 20} {incr step} {
  set driver ""
  foreach iterm [[$trace_iterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} break
  if {[is_sequential $driver]} {
    set tail_flop $driver
    break
  }
  if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
  set trace_iterm [$driver findITerm A]
}
if {$tail_flop eq ""} {
  eco_error "the APB chain does not end on a flop"
}
set chain_tail [[$tail_flop findITerm QN] getNet]
set order {}
set left $new_registers
lassign [$tail_flop getLocation] x y
while {[llength $left] > 0} {
  set next ""
  set next_distance 1e30
  foreach inst $left {
    lassign $initial([$inst getName]) cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $next_distance} {
      set next $inst
      set next_distance $distance
    }
  }
  lappend order $next
  set left [lsearch -all -inline -not -exact $left $next]
  lassign $initial([$next getName]) x y
}
if {[string match *stage1* [[lindex $order end] getName]]} {
  set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
}
set old_chain_net [[$chain_in_iterm getNet] getName]
set held [$out_driver isDoNotTouch]
$out_driver setDoNotTouch 0
$chain_in_iterm disconnect
set previous $chain_tail
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
}
$chain_in_iterm connect $previous
$out_driver setDoNotTouch $held
set before [llength $removed]
sweep [list $old_chain_net]
puts "eco: [expr {[llength $removed] - $before}] buffers of the old chain end removed"
puts "eco: [llength $order] flops close the APB chain after [$tail_flop getName]"

# Constraints of the new netlist, at both corners
set env(SDC_FILE) $sdc_file
read_sdc $sdc_file
source flow/common/scenes.tcl
global_connect

# Start cells are locked in place, fillers aside, so that only new cells move.
set locked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && ![string match FILL* [[$inst getMaster] getName]] \
      && $start($name) in {PLACED FIRM}} {
    $inst setPlacementStatus LOCKED
    incr locked
  }
}
puts "eco: $locked start cells locked"

# Placement and routing of the touched nets
# The new cells are placed, fillers giving way where they need room, and
# the nets with changed pins are routed.
set touched [eco_place_and_route [list -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $reports.drc.rpt]]
puts "eco: after the edits: $touched"

# Repair of the new logic
# Start cells are held, so repair sizes and buffers only new cells and nets.
set held 0
foreach inst [$block getInsts] {
  if {[info exists start([$inst getName])]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "eco: $held start cells held for repair"
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
eco_repair 15 5 [list -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules] \
  [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $reports.drc.rpt]
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Start cells get their own placement status back.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start($name)] && [$inst getPlacementStatus] eq "LOCKED" && $start($name) ne "LOCKED"} {
    $inst setPlacementStatus $start($name)
  }
}

# Filler and supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

# Record of the edit
set report [open $reports.changes.rpt w]
puts $report "start cells: $start_count"
puts $report "removed: [llength $removed]"
foreach name $removed {
  puts $report "  removed $name"
}
puts $report "added by the patch: [llength $new_insts]"
foreach inst [$block getInsts] {
  if {![info exists start([$inst getName])] && ![string match FILL* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    puts $report [format "  added %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $report

source flow/common/save.tcl
write_verilog $env(STAGE_OUT).v

# Parasitics and figures
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef $env(STAGE_OUT).$corner.spef
}
foreach corner $scene_corners {
  read_spef -corner $corner $env(STAGE_OUT).$corner.spef
}
foreach corner $scene_corners {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 5 -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_design_area
