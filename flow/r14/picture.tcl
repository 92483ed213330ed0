# Picture of a release 1.4 top near the change: the spares in use and the
# nets that the change joined them to

# Highlights are dropped without a word outside the GUI, so the script must
# run under openroad -gui, offscreen.
if {![gui::enabled]} {
  puts "picture: highlights need the GUI, run openroad with -gui"
  exit 1
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(STAGE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# A spare is in use once an input leaves its cluster's tie nets or its
# output drives a net.
set used {}
set nets {}
foreach inst [$block getInsts] {
  if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} {
    continue
  }
  set joined {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [string match "${cluster}_*" [$net getName]]} {
      continue
    }
    lappend joined $net
  }
  if {[llength $joined]} {
    lappend used $inst
    foreach net $joined {
      if {$net ni $nets} {
        lappend nets $net
      }
    }
  }
}
if {![llength $used]} {
  puts "picture: no spare in use in $env(STAGE_IN)"
  exit 1
}

# Spares in use in the first group, their nets in the second
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach inst $used {
  gui::highlight_inst [$inst getName] 0
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}
foreach net $nets {
  gui::highlight_net [$net getName] 1
}
puts "picture: [llength $used] spares in use ([lsort [lmap inst $used {$inst getName}]]), [llength $nets] nets"

# A window round the spares in use, with a margin, or the whole die
if {[info exists env(PICTURE_MARGIN)]} {
  set margin [expr {$env(PICTURE_MARGIN) * $dbu}]
  set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
    [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
} else {
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

file delete -force $env(PICTURE_OUT)
# Only the highlighted nets are drawn.
save_image -area $area -resolution $env(PICTURE_RESOLUTION) \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $env(PICTURE_OUT)
if {![file exists $env(PICTURE_OUT)]} {
  puts "picture: no image written to $env(PICTURE_OUT)"
  exit 1
}
