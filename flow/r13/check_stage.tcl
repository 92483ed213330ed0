# Stage check of a database that holds spares
# An unused spare holds no live logic: its flops' clocks are tied, so they
# are unclocked registers and their data pins unconstrained endpoints, on
# purpose. The check therefore leaves out every cell named with
# SPARE_PREFIX whose inputs all sit on its cluster's tie nets and whose
# outputs drive nothing, and those tie nets, as it reads the database. A
# spare that a change has put to use is checked like any other cell.

proc unused_spare {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && ![string match $::env(SPARE_PREFIX)* [$net getName]]} {
      return 0
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load ne $iterm && ![string match $::env(SPARE_PREFIX)* [[$load getInst] getName]]} {
          return 0
        }
      }
    }
  }
  return 1
}

rename read_db read_db_whole
proc read_db {args} {
  read_db_whole {*}$args
  set block [ord::get_db_block]
  set spares {}
  set used {}
  foreach inst [$block getInsts] {
    if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
      if {[unused_spare $inst]} {
        lappend spares $inst
      } else {
        lappend used [$inst getName]
      }
    }
  }
  set nets {}
  foreach net [$block getNets] {
    if {[string match $::env(SPARE_PREFIX)* [$net getName]]} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm getInst] in $spares ? [continue] : $iterm}}]
      if {![llength $loads]} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst $spares {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    odb::dbNet_destroy $net
  }
  puts "check: [llength $spares] unused spare cells and [llength $nets] tie nets left out, [llength $used] spares in use kept"
}

source flow/common/check_stage.tcl
