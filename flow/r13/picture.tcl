# Picture of a routed level with its spare and revision cells highlighted

# Highlights and labels are dropped without a word outside the GUI, so the
# script must run under openroad -gui, offscreen.
if {![gui::enabled]} {
  puts "picture: highlights need the GUI, run openroad with -gui"
  exit 1
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(STAGE_IN)

# Spares in the first highlight group, revision cells in the second
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spares 0
set revision {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[regexp {^spare_(\d+)_} $name -> cluster]} {
    gui::highlight_inst $name 0
    lappend places($cluster) [list $x $y]
    incr spares
  } elseif {[string match u_revision.* $name]} {
    gui::highlight_inst $name 1
    lappend revision [list $x $y]
  }
}
if {$spares == 0} {
  puts "picture: no spare cells in $env(STAGE_IN)"
  exit 1
}

# Labels
# Each cluster's number stands a few pixels to the right of the mean place
# of its cells.
set resolution [expr {[info exists env(PICTURE_RESOLUTION)] ? $env(PICTURE_RESOLUTION) : 0.3}]
set offset [expr {8 * $resolution}]

proc mean_place {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

foreach cluster [lsort [array names places]] {
  lassign [mean_place $places($cluster)] x y
  add_label -position [list [expr {$x + $offset}] $y] -anchor "left center" -color yellow -size 14 $cluster
}
if {[llength $revision]} {
  lassign [mean_place $revision] x y
  add_label -position [list [expr {$x - $offset}] $y] -anchor "right center" -color cyan -size 14 revision
}
puts "picture: $spares spare cells in [array size places] clusters, [llength $revision] revision cells"

# Area
# The whole die unless PICTURE_AREA gives a window (x0 y0 x1 y1, um). The
# GUI has no window size before it is shown, so the area is always given.
if {[info exists env(PICTURE_AREA)]} {
  set area $env(PICTURE_AREA)
} else {
  set die [$block getDieArea]
  set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}

# Wires, pins and fill are left out, so that the cells and the rows'
# free sites show.
file delete -force $env(PICTURE_OUT)
save_image -area $area -resolution $resolution \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $env(PICTURE_OUT)
if {![file exists $env(PICTURE_OUT)]} {
  puts "picture: no image written to $env(PICTURE_OUT)"
  exit 1
}
