# Release 1.4's netlist edits on release 1.3's routed top, with no routing.
# The edited design and a list of what each edit joined and cut go to the
# route of the new branches (flow/r141/branches.py).

source flow/common/open.tcl
set block [ord::get_db_block]
set out $env(STAGE_OUT)
set report [open $out.edits.part w]

proc note {words} {
  puts $::report [join $words " "]
}

# Pin shapes of every connection that a touched net has after the edits
proc note_pins {net_name} {
  set net [$::block findNet $net_name]
  foreach iterm [$net getITerms] {
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      note [list pin $net_name [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$layer getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  foreach bterm [$net getBTerms] {
    note [list port $net_name [$bterm getName]]
  }
}

# Edits, in the words of release 1.4's difference
proc r14_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    error "edit: net $name exists already"
  }
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  note [list new $name]
}

proc r14_connect {inst_name pin net_name} {
  set inst [$::block findInst $inst_name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    error "edit: no $inst_name or no $net_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "edit: $inst_name has no pin $pin"
  }
  # Spares and their nets are held with dont_touch, which an edit lifts for
  # its own connection only.
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      note [list cut [$old getName] $inst_name $pin [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    $iterm disconnect
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  note [list join $net_name $inst_name $pin]
}

# A revision bit whose value changes moves its net to the other tie cell
# of its pair.
proc r14_revision {value} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set high [$::block findInst "u_revision.g_bit\\\[$bit\\\].u_high"]
    set low [$::block findInst "u_revision.g_bit\\\[$bit\\\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} {
      error "edit: no revision cells for bit $bit"
    }
    set want [expr {($value >> $bit) & 1}]
    set from [expr {$want ? [$low findITerm L] : [$high findITerm H]}]
    set to [expr {$want ? [$high findITerm H] : [$low findITerm L]}]
    if {[$from getNet] eq "NULL"} {
      continue
    }
    set net_name [[$from getNet] getName]
    foreach geometry [$from getGeometries] {
      lassign $geometry layer rect
      note [list cut $net_name [[$from getInst] getName] [[$from getMTerm] getName] [$layer getName] \
        [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    set held [[$from getInst] isDoNotTouch]
    [$from getInst] setDoNotTouch 0
    [$from getNet] setDoNotTouch 0
    $from disconnect
    [$from getInst] setDoNotTouch $held
    r14_connect [[$to getInst] getName] [[$to getMTerm] getName] $net_name
  }
}

foreach edits $env(EDITS) {
  source $edits
}
close $report

# Pins of the touched nets
set report [open $out.edits.part a]
set touched {}
set lines [split [read [set file [open $out.edits.part]]] \n]
close $file
foreach line $lines {
  if {[lindex $line 0] in {new cut join}} {
    lappend touched [lindex $line 1]
  }
}
foreach net_name [lsort -unique $touched] {
  note_pins $net_name
}
close $report
puts "edit: [llength [lsort -unique $touched]] nets touched"

write_db $out.odb.part
write_def $out.def.part
file rename -force $out.def.part $out.def
file rename -force $out.odb.part $out.odb
file rename -force $out.edits.part $out.edits
