# Picture of the ECO region of the spine, with the new cells highlighted

# Highlights are dropped without a word outside the GUI.
if {![gui::enabled]} {
  puts "picture: highlights need the GUI, run openroad with -gui"
  exit 1
}

read_lef $env(TECH_LEF)
foreach lef [concat $env(CELL_LEFS) $env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $env(STAGE_IN)

# The region is a field of 40 by 60 um about the mean place of the new registers,
# which holds the APB registers of the spine. All new cells are highlighted,
# and the record gives where each one went, port buffers at the pins and the
# repair's hold cells on the port paths included.
set block [ord::get_db_block]
set names {}
set changes [open $env(CHANGES_IN)]
while {[gets $changes line] >= 0} {
  if {[regexp {^  added (\S+) } $line -> name]} {
    lappend names $name
  }
}
close $changes
set sx 0; set sy 0; set registers 0; set found 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  incr found
  gui::highlight_inst $name 0
  if {[string match u_apb.* $name]} {
    lassign [$inst getLocation] x y
    set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}]; incr registers
  }
}
if {$registers == 0} {
  puts "eco_picture: none of the new registers is in $env(STAGE_IN)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set cx [expr {$sx / double($registers) / $dbu}]
set cy [expr {$sy / double($registers) / $dbu}]
set area [list [expr {$cx - 20}] [expr {$cy - 30}] [expr {$cx + 20}] [expr {$cy + 30}]]
puts "eco_picture: $found new cells highlighted, $registers new registers about [format {%.1f %.1f} $cx $cy] um"

save_image -area $area -resolution 0.06 \
  -display_option {{Misc/Detailed view} true} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  $env(PICTURE_OUT)
