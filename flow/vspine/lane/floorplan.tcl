# dqc_lane floorplan of the vertical-spine top: outline, memories, pins, rows and taps

source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite asap7sc7p5t] ne "NULL"} {
    set site [$lib findSite asap7sc7p5t]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# Outline
# The core is 2,820 sites by 361 rows, the first lane's core area less
# 8 um2, with 20 sites and 4 rows of margin for the rails and pin stubs.
set core_sites 2820
set core_rows 361
set margin_x [expr {20 * $site_width}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um (%d rows), core %.3f x %.3f um (%d rows)" \
  $die_width $die_height [expr {$core_rows + 8}] $core_width $core_height $core_rows]

# Memories
proc memory {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] memories match $pattern"
  }
  return [lindex $found 0]
}

proc microns {length} {
  expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# The memories' M4 pins lie 0.012 um above a multiple of 0.048 um from their
# origin, as the M4 tracks do from the die's, so every memory stands on a
# multiple of 0.048 um. West to east: the inverse ring, read only at row end,
# then the weight table beside the multipliers, both mirrored so that their
# pins face east, and the column buffers at the pin edge, unrotated so that
# their pins face west. The 8.1 um between the two tables hold the ring's
# read registers.
set invden [memory *u_invden*]
set weights [memory *u_weights*]
set colbuf_low [memory *u_colbuf0*]
set colbuf_high [memory *u_colbuf1*]
set table_width [microns [[$invden getMaster] getWidth]]
set buffer_width [microns [[$colbuf_low getMaster] getWidth]]
set buffer_height [microns [[$colbuf_low getMaster] getHeight]]

set table_gap 8.1
set column_gap 0.48
set memory_y [expr {ceil($margin_y / 0.048) * 0.048}]
set invden_x $margin_x
set weights_x [expr {$invden_x + $table_width + $table_gap}]
set buffer_x [expr {$margin_x + $core_width - $buffer_width}]
place_macro -macro_name [$invden getName] -location [list $invden_x $memory_y] -orientation MY -exact
place_macro -macro_name [$weights getName] -location [list $weights_x $memory_y] -orientation MY -exact
place_macro -macro_name [$colbuf_low getName] -location [list $buffer_x $memory_y] -orientation R0 -exact
place_macro -macro_name [$colbuf_high getName] \
  -location [list $buffer_x [expr {$memory_y + $buffer_height + $column_gap}]] -orientation R0 -exact
foreach inst [list $invden $weights $colbuf_low $colbuf_high] {
  $inst setPlacementStatus FIRM
}
set buffers_top [expr {$memory_y + 2 * $buffer_height + $column_gap}]
puts [format "floorplan: memories at y %.3f um, x %.3f (ring), %.3f (weights), %.3f (buffers), datapath %.3f um wide" \
  $memory_y $invden_x $weights_x $buffer_x [expr {$buffer_x - $weights_x - $table_width}]]

# Rows and taps
# Rows stop 1.08 um short of the memories, and TAPCELL doubles as end cap.
set tap TAPCELL_ASAP7_75t_L
cut_rows -endcap_master $tap -halo_width_x 1.08 -halo_width_y 1.08
tapcell -tapcell_master $tap -endcap_master $tap -distance 20 \
  -halo_width_x 1.08 -halo_width_y 1.08

# Pin slots
# Every signal pin stands on the east edge, centred on a track of M4 or M6,
# on every second track of its layer. In front of the column
# buffers, which obstruct M1 to M4, only M6 is used. M6 slots keep 0.3 um
# clear of the M6 supply straps (0.576 um wide, centred every 2.7 um from
# 1.35 um above the core), which end at the core edge and would stop a wire
# on their track. The stretch that faces the top's keep-out in row 2 stays
# clear.
set clear_low 51.0
set clear_high 85.0
set strap_first [expr {$margin_y + 1.35}]
set strap_step 2.7
set strap_width 0.576

proc track_positions {layer low high} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  lassign [$grid getGridPatternY 0] origin count step
  set positions {}
  set first [expr {int(ceil(($low * $dbu - $origin) / double($step)))}]
  for {set index $first} {$origin + $index * $step <= $high * $dbu} {incr index 2} {
    lappend positions [expr {($origin + $index * $step) / double($dbu)}]
  }
  return $positions
}

proc near_strap {y} {
  set offset [expr {fmod($y - $::strap_first, $::strap_step)}]
  if {$offset < 0} {
    set offset [expr {$offset + $::strap_step}]
  }
  set reach [expr {$::strap_width / 2 + 0.3}]
  expr {$offset < $reach || $offset > $::strap_step - $reach}
}

set low_slots {}
set high_slots {}
foreach {stretch low high} [list low_slots 1.2 $clear_low high_slots $clear_high [expr {$die_height - 1.2}]] {
  foreach y [track_positions M6 $low $high] {
    if {![near_strap $y]} {
      lappend $stretch [list $y M6]
    }
  }
  foreach y [track_positions M4 $low $high] {
    if {$y > $buffers_top + 0.5} {
      lappend $stretch [list $y M4]
    }
  }
  set $stretch [lsort -real -index 0 [set $stretch]]
}

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pin order
# Loads take the stretch below the clear one, with the clock at its top, so
# that every lane clock pin is within about 170 um of the top's clock root.
# Results, control, status and scan pins take the stretch above it. Each
# stretch's pins are spread evenly over its slots.
proc place_stretch {ports slots} {
  set slot_count [llength $slots]
  if {$slot_count < [llength $ports]} {
    error "floorplan: $slot_count pin slots for [llength $ports] pins"
  }
  set pitch [expr {double($slot_count) / [llength $ports]}]
  set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] xMax]]
  set index 0
  foreach port $ports {
    lassign [lindex $slots [expr {int($index * $pitch)}]] y layer
    if {$port eq "clk" && $layer ne "M6"} {
      error "floorplan: the clock's slot is on $layer"
    }
    set width [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $port -layer $layer -location [list [expr {$die_width - 0.15}] $y] -pin_size [list 0.3 $width]
    incr index
  }
  puts [format "floorplan: %d pins in %d slots from y %.3f to %.3f um" [llength $ports] $slot_count \
    [lindex $slots 0 0] [lindex $slots end 0]]
}

set load_pins [concat load_valid load_ready [bus load_target 2] flush [bus load_data 128] clk]
set result_pins [concat result_valid result_ready [bus result_data 128]]
set control_pins [concat rst_n [bus cfg_pairs 8] [bus cfg_columns 8] [bus cfg_offsets 2] \
  stat_idle stat_error scan_en [bus scan_in 4] [bus scan_out 4]]
place_stretch $load_pins $low_slots
place_stretch [concat $result_pins $control_pins] $high_slots
set clock_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
puts [format "floorplan: clk at y %.3f um" [expr {([$clock_box yMin] + [$clock_box yMax]) / 2.0 / $dbu}]]

foreach port [$block getBTerms] {
  if {![llength [$port getBPins]]} {
    error "floorplan: port [$port getName] has no place in the pin map"
  }
}

source flow/common/save.tcl
