# Signal pins of the slot: each takes the shape that it has in a given DEF

# $def is the layout whose pins the level keeps. Supply pins are left to the
# power grid.
proc pin_plan {def} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set file [open $def]
  set text [read $file]
  close $file
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "pin plan: $def has no PINS section"
  }

  set pins {}
  foreach line [split $section "\n"] {
    if {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
      lappend pins $line
    } elseif {[llength $pins]} {
      lset pins end "[lindex $pins end] [string trim $line]"
    }
  }

  set placed 0
  foreach pin $pins {
    regexp {^\s*- (\S+) } $pin -> name
    if {[string match "*+ SPECIAL*" $pin]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $pin -> layer x1 y1 x2 y2]
        || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;} $pin -> status x y]} {
      error "pin plan: pin $name of $def has no single shape placed N"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin plan: $name of $def is not a port here"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
      [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
    incr placed
  }

  set signals 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$placed != $signals} {
    error "pin plan: $placed pins of $def for $signals signal ports"
  }
  puts "pin plan: $placed signal pins as in $def"
}
