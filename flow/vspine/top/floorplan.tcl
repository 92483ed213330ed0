# Floorplan, pins and power grid of the vertical-spine top

source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc dbu {microns} { ord::microns_to_dbu $microns }
proc snap {value grid {mode round}} {
  set steps [expr {$value / $grid}]
  switch $mode {
    floor { set steps [expr {floor($steps + 1e-6)}] }
    ceil { set steps [expr {ceil($steps - 1e-6)}] }
    default { set steps [expr {round($steps)}] }
  }
  expr {round($steps) * $grid}
}

# Lanes and their outline
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend lanes $inst
  }
}
if {[llength $lanes] != 8} {
  error "expected 8 lane instances, found [llength $lanes]"
}
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [ord::dbu_to_microns [$lane_master getWidth]]
set lane_height [ord::dbu_to_microns [$lane_master getHeight]]

foreach library [[ord::get_db] getLibs] {
  set site [$library findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

# Columns and rows of lanes
# Lane y is kept on a 0.192-um grid, the common period of the M4 and M6
# tracks, where the lanes' pins fall on the top's tracks. The rows are cut
# around the lanes, so the row grid does not bind them.
set edge 4.05
set spine 48.0
set row_grid 0.192
set row_first 4.032
set row_pitch [snap [expr {$lane_height + 11.9}] $row_grid ceil]

set west_x $edge
set east_x [expr {$west_x + $lane_width + $spine}]
set spine_low [expr {$west_x + $lane_width}]
set spine_high $east_x
set rows {}
for {set row 0} {$row < 4} {incr row} {
  lappend rows [expr {$row_first + $row * $row_pitch}]
}

set core_left [snap $west_x $site_width]
# The core starts on the last row line below the south lanes, so that they
# stand inside it.
set core_bottom [snap $row_first $row_height floor]
set core_right [snap [expr {$east_x + $lane_width}] $site_width ceil]
set core_top [snap [expr {[lindex $rows 3] + $lane_height}] $row_height ceil]
set die_width [snap [expr {$core_right + $edge}] $site_width ceil]
set die_height [snap [expr {$core_top + $edge}] $row_height ceil]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# West column lanes 0 to 3 and east column lanes 4 to 7, south to north; the
# east column is mirrored (MY), so that every lane's pins face the spine
foreach inst $lanes {
  if {![regexp {u_lane(\d+)$} [$inst getName] -> index]} {
    error "lane instance [$inst getName] has no index"
  }
  set y [lindex $rows [expr {$index % 4}]]
  if {$index < 4} {
    set x $west_x
    set orientation R0
  } else {
    set x $east_x
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep-out for the aging and thermal monitor
# It sits on the spine a third of the die height from the north edge, beside
# row 2, whose lanes keep that stretch of their pin edge clear.
set keepout_size 30.0
set keepout_x [expr {($spine_low + $spine_high) / 2.0}]
set keepout_y [expr {round(2.0 * $die_height / 3.0)}]
set keepout [list \
  [dbu [expr {$keepout_x - $keepout_size / 2}]] [dbu [expr {$keepout_y - $keepout_size / 2}]] \
  [dbu [expr {$keepout_x + $keepout_size / 2}]] [dbu [expr {$keepout_y + $keepout_size / 2}]]]
lassign $keepout keepout_left keepout_bottom keepout_right keepout_top

odb::dbBlockage_create $block {*}$keepout
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Rows are cut at the keep-out, so that no rail and no tap enters it
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_bottom || [$box yMin] >= $keepout_top} continue
  if {[$box xMax] <= $keepout_left || [$box xMin] >= $keepout_right} continue
  lassign [$row getOrigin] row_x row_y
  set row_site [$row getSite]
  set step [$row getSpacing]
  set count [$row getSiteCount]
  set orientation [$row getOrient]
  set name [$row getName]
  set west_count [expr {($keepout_left - $row_x) / $step}]
  set east_first [expr {($keepout_right - $row_x + $step - 1) / $step}]
  odb::dbRow_destroy $row
  if {$west_count > 0} {
    odb::dbRow_create $block ${name}_west $row_site $row_x $row_y $orientation HORIZONTAL $west_count $step
  }
  if {$east_first < $count} {
    odb::dbRow_create $block ${name}_east $row_site [expr {$row_x + $east_first * $step}] $row_y \
      $orientation HORIZONTAL [expr {$count - $east_first}] $step
  }
}

# Taps, and rows cut around the lanes
# The spine rows come within half a micron of the lanes' pin edges, so that a
# buffer in the spine reaches a lane clock pin on a short M6 wire. The tap is
# the lane's own (LVT), so that a check of the merged layout that knows only
# this level's cells takes the lanes' taps for taps too.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.5 -halo_width_y 1.0

# Pins by interface
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Channels between rows, south to north
set channels {}
for {set row 0} {$row < 3} {incr row} {
  lappend channels [list [expr {[lindex $rows $row] + $lane_height}] [lindex $rows [expr {$row + 1}]]]
}
lassign [lindex $channels 1] middle_low middle_high
set middle_channel [expr {($middle_low + $middle_high) / 2.0}]

# The clock pin sits on an M6 track at the middle channel's centre
set m6_grid [$block findTrackGrid [$tech findLayer M6]]
lassign [$m6_grid getGridPatternY 0] m6_origin m6_count m6_step
set clock_y [expr {($m6_origin + round(([dbu $middle_channel] - $m6_origin) / double($m6_step)) * $m6_step) / 1000.0}]
place_pin -pin_name clk -layer M6 -location [list 0 $clock_y] -force_to_die_boundary

set west_ports [port_names {rst_n pclk presetn apb_*}]
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$middle_low + 0.5}]-[expr {$middle_high - 0.5}]
set_io_pin_constraint -pin_names [port_names {load_*}] -region bottom:$spine_low-$spine_high
set_io_pin_constraint -pin_names [port_names {result_*}] -region top:$spine_low-$spine_high

# Scan pins stand on the east edge in the channels, so that the wires to the
# lanes' chains run along the channels rather than across a lane. A lane's
# scan pins are at the north end of its pin edge, so the south channel takes
# row 0's lanes, the middle one row 1's with the top's own chains and
# scan_en, and the north one rows 2 and 3's.
set channel_lanes {{0 4} {1 5} {2 6 3 7}}
for {set channel 0} {$channel < 3} {incr channel} {
  lassign [lindex $channels $channel] low high
  set bits {}
  foreach lane [lindex $channel_lanes $channel] {
    for {set bit [expr {4 * $lane}]} {$bit < 4 * $lane + 4} {incr bit} {
      lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  if {$channel == 1} {
    lappend bits scan_en
    foreach bit {32 33 34} {
      lappend bits "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
  }
  set_io_pin_constraint -pin_names $bits -region right:[expr {$low + 0.5}]-[expr {$high - 0.5}]
}
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks

# Pins of an earlier release
# The pin placer follows the netlist, so a new netlist moves most pins. A
# later release keeps every signal pin where the pin plan has it, and so
# keeps the abstract that the chip integrates.
if {[info exists env(PIN_PLAN)]} {
  source flow/g1200/pin_plan.tcl
  pin_plan $env(PIN_PLAN)
}

# Power grid
source flow/top/pdn.tcl

puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height \
  [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
puts [format "lane %.3f x %.3f um, columns at %.3f and %.3f um, rows at %s um" $lane_width $lane_height \
  $west_x $east_x [lmap y $rows {format %.3f $y}]]
puts [format "spine %.3f to %.3f um, channels %s um" $spine_low $spine_high \
  [lmap channel $channels {format %.3f [expr {[lindex $channel 1] - [lindex $channel 0]}]}]]
puts [format "clk at y %.3f um" $clock_y]
puts [format "keep-out %.3f %.3f %.3f %.3f um" {*}[lmap value $keepout {ord::dbu_to_microns $value}]]

source flow/common/save.tcl
