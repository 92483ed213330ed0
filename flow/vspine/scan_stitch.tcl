# Scan stitching by location into balanced chains
# The vertical-spine floorplan's copy of release 1.0's frozen script, with a
# chain end that never falls on a synchronizer's first stage.

source flow/common/open.tcl

set block [ord::get_db_block]
set chains $env(SCAN_CHAINS)

# Chains of one clock domain, on scan ports from SCAN_FIRST_PORT on
# A level with one domain leaves SCAN_CLOCK empty and starts at port 0.
set first_port [expr {[info exists env(SCAN_FIRST_PORT)] ? $env(SCAN_FIRST_PORT) : 0}]
set clock_port [expr {[info exists env(SCAN_CLOCK)] ? $env(SCAN_CLOCK) : ""}]

# The port that a clock net comes from, through buffers and clock gates
proc clock_source {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Chain members
# Every scan flop that the swap made is stitched, found by its SI pin since
# placement may have buffered scan_en. The flops kept off the chains (reset
# synchronizers) have no SI pin.
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    if {$clock_port ne "" && [clock_source [[$inst findITerm CLK] getNet]] ne $clock_port} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: $count scan flops for $chains chains"
}

# Order
# The core is cut into as many vertical bands as chains, each with an equal
# share of the flops (the counts differ by one at most). Within a band the
# chain runs row by row in strips of 5.4 um, turning at each strip, which
# keeps the shift wires short.
set strip [expr {int(5.4 * [$block getDbUnitsPerMicron])}]
set by_x [lsort -integer -index 0 $flops]
set start 0
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {$count / $chains + ($chain < $count % $chains ? 1 : 0)}]
  set band [lrange $by_x $start [expr {$start + $size - 1}]]
  incr start $size
  set keyed {}
  foreach flop $band {
    lassign $flop x y inst
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lappend order [lmap flop [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $flop 2}]
}

# A chain must not end on a synchronizer's first stage, where the
# crossing check would see the scan output as a second reader. The flop
# nearest the end that is no such stage moves to the end instead.
proc may_end {inst} {
  foreach pattern $::env(SCAN_NOT_LAST) {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  return 1
}

set order [lmap chain $order {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end [lindex $chain $index]]} break
  }
  if {$index < 0} {
    error "scan stitch: every flop of a chain is a synchronizer's first stage"
  }
  concat [lreplace $chain $index $index] [list [lindex $chain $index]]
}]

# Wiring
# Each flop's QN feeds the next SI, so the chain inverts at every stage.
proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set chain 0
foreach members $order {
  set port_index [expr {$first_port + $chain}]
  set previous [port_net $block "scan_in\[$port_index\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The RTL ties the scan output low: the port leaves its tie cell for the
  # chain's last flop, and a tie cell left without loads goes.
  set port [$block findBTerm "scan_out\[$port_index\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads]} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts "scan chain $port_index: [llength $members] flops"
  incr chain
}

source flow/common/save.tcl
write_verilog $env(STAGE_OUT).v
