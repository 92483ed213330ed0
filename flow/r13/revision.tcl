# Revision cells and the read-back of ID's low byte from them
# The released read data registers take their next state from the folded
# constant. Each of bits 7:0 gets a multiplexer in front of its register:
# while an access to ID is captured it takes the revision bit, otherwise
# the released cone. The revision cells sit beside the registers.

set revision [expr {$env(REVISION)}]
set revision_vt $env(SPARE_LOGIC_VT)

proc new_cell {name cell {vt {}}} {
  if {$vt eq ""} {
    set vt $::revision_vt
  }
  set inst [odb::dbInst_create $::block [spare_master ${cell}_ASAP7_75t_$vt] $name]
  lappend ::revision_cells $inst
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

proc wire {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "revision: [$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# An input port's signal, behind its port buffer
proc port_signal {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "revision: no port $port"
  }
  set net [$bterm getNet]
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] == 1} {
    set buffer [[lindex $sinks 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc find_register {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "revision: [llength $found] registers match $pattern"
  }
  return [lindex $found 0]
}

# Free sites
# A row's sites are taken by every cell but fill, which gives way, and by
# placement blockages. Returns the legal place nearest to x y with room for
# the given width, and takes it.
set occupied {}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc free_spot {width x y} {
  set rows {}
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
  }
  foreach entry [lsort -integer -index 0 $rows] {
    lassign $entry gap row
    if {$gap > 20000} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set taken {}
    foreach cell $::occupied {
      lassign $cell x0 y0 x1 y1
      if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
        lappend taken [list $x0 $x1]
      }
    }
    foreach spot $::taken_spots {
      lassign $spot spot_row left right
      if {$spot_row eq $row} {
        lappend taken [list $left $right]
      }
    }
    set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 200} {incr step} {
      foreach left [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set right [expr {$left + $width}]
        if {$left < [$box xMin] || $right > [$box xMax]} {
          continue
        }
        set free 1
        foreach interval $taken {
          lassign $interval a b
          if {$left < $b && $a < $right} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend ::taken_spots [list $row $left $right]
          return [list $left [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  error "revision: no free sites near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

# Read data registers of bits 7:0
set revision_cells {}
set read_registers {}
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 8} {incr bit} {
  set inst [find_register "^u_apb\\.apb_prdata\\\\\\\[$bit\\\\\\\]"]
  lappend read_registers $inst
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set anchor_x [expr {$sum_x / 8}]
set anchor_y [expr {$sum_y / 8}]

# Revision cells
# Each bit has a tie-high and a tie-low cell side by side in free sites near
# the registers, and its net is joined to the one that gives the revision.
# They are the RTL's own cells, RVT in both grades.
set revision_nets {}
set taken_spots {}
set pair_places {}
for {set bit 0} {$bit < 8} {incr bit} {
  set high [new_cell "u_revision.g_bit\\\[$bit\\\].u_high" TIEHIx1 R]
  set low [new_cell "u_revision.g_bit\\\[$bit\\\].u_low" TIELOx1 R]
  set high_width [[$high getMaster] getWidth]
  lassign [free_spot [expr {$high_width + [[$low getMaster] getWidth]}] $anchor_x $anchor_y] x y orient
  lappend pair_places $high $x $y $orient $low [expr {$x + $high_width}] $y $orient
  set net [new_net "u_revision.revision\\\[$bit\\\]"]
  if {($revision >> $bit) & 1} {
    wire $high H $net
  } else {
    wire $low L $net
  }
  lappend revision_nets $net
}

# Access to ID
# An access is captured while apb_psel is high and not in its completing
# cycle, and ID is word 0.
set pready_register [find_register {^u_apb\.apb_pready\$}]
set pready_n [[$pready_register findITerm QN] getNet]
set address_low [new_net revision_address_low]
set address_middle [new_net revision_address_middle]
set address_high [new_net revision_address_high]
set word_zero [new_net revision_word_zero]
set pready [new_net revision_pready]
set completing_n [new_net revision_completing_n]
set select [new_net revision_select]
set select_n [new_net revision_select_n]

set cell [new_cell revision_or_low OR4x1]
foreach pin {A B C D} bit {2 3 4 5} {
  wire $cell $pin [port_signal "apb_paddr\[$bit\]"]
}
wire $cell Y $address_low
set cell [new_cell revision_or_middle OR4x1]
foreach pin {A B C D} bit {6 7 8 9} {
  wire $cell $pin [port_signal "apb_paddr\[$bit\]"]
}
wire $cell Y $address_middle
set cell [new_cell revision_or_high OR2x2]
wire $cell A [port_signal "apb_paddr\[10\]"]
wire $cell B [port_signal "apb_paddr\[11\]"]
wire $cell Y $address_high
set cell [new_cell revision_zero_nor NOR3x1]
wire $cell A $address_low
wire $cell B $address_middle
wire $cell C $address_high
wire $cell Y $word_zero

set cell [new_cell revision_pready_inv INVx3]
wire $cell A $pready_n
wire $cell Y $pready
lassign [$pready_register getLocation] x y
set pready_place [list $cell $x $y]
set cell [new_cell revision_completing NAND2x1]
wire $cell A [port_signal apb_penable]
wire $cell B $pready
wire $cell Y $completing_n
set cell [new_cell revision_select_and AND3x4]
wire $cell A [port_signal apb_psel]
wire $cell B $word_zero
wire $cell C $completing_n
wire $cell Y $select
set cell [new_cell revision_select_inv INVx4]
wire $cell A $select
wire $cell Y $select_n

# Multiplexers in front of the read data registers, each beside its register
set mux_places {}
for {set bit 0} {$bit < 8} {incr bit} {
  set register [lindex $read_registers $bit]
  set data [$register findITerm D]
  set released [$data getNet]
  set held [list [$register isDoNotTouch] [$released isDoNotTouch]]
  $register setDoNotTouch 0
  $released setDoNotTouch 0
  set next [new_net "revision_next\\\[$bit\\\]"]
  set cell [new_cell "revision_mux\\\[$bit\\\]" AO22x1]
  wire $cell A1 $select
  wire $cell A2 [lindex $revision_nets $bit]
  wire $cell B1 $select_n
  wire $cell B2 $released
  wire $cell Y $next
  $data disconnect
  $data connect $next
  lassign [$register getLocation] x y
  lappend mux_places $cell $x $y
  $register setDoNotTouch [lindex $held 0]
  $released setDoNotTouch [lindex $held 1]
}

foreach net $revision_nets {
  $net setDoNotTouch 1
}
foreach inst $revision_cells {
  $inst setLocation $anchor_x $anchor_y
  $inst setPlacementStatus PLACED
  if {[string match u_revision.* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach {inst x y} [concat $mux_places $pready_place] {
  $inst setLocation $x $y
}
foreach {inst x y orient} $pair_places {
  $inst setOrient $orient
  $inst setLocation $x $y
}
puts [format "revision: %d cells at %.1f %.1f um, revision 0x%02x" [llength $revision_cells] \
  [expr {$anchor_x / 1000.0}] [expr {$anchor_y / 1000.0}] $revision]
