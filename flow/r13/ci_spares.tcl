# Spares on the placed lane, for the stage check's own test in CI
# With CUT_CLOCK set, the named register also loses its clock, which the
# check must find however the spares are treated.

read_db $env(STAGE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
source flow/r13/spares.tcl

set spare_cells {}
set spare_clusters {}
set index 0
foreach place [cluster_places $env(SPARE_CLUSTERS) $env(SPARE_CONTROL_SHARE)] {
  lassign $place x y kind
  spare_cluster $index $x $y $kind
  incr index
}
puts "ci spares: [llength $spare_cells] cells in $index clusters"

if {[info exists env(CUT_CLOCK)]} {
  set inst [$block findInst $env(CUT_CLOCK)]
  if {$inst eq "NULL"} {
    error "ci spares: no register $env(CUT_CLOCK)"
  }
  $inst setDoNotTouch 0
  [$inst findITerm CLK] disconnect
  puts "ci spares: the clock of $env(CUT_CLOCK) is cut"
}

# With USE_SPARE set, the named spare flop takes the named register's data
# but keeps its tied clock, as a change that forgot the clock would.
if {[info exists env(USE_SPARE)]} {
  lassign $env(USE_SPARE) spare register
  set flop [$block findInst $spare]
  set source [$block findInst $register]
  if {$flop eq "NULL" || $source eq "NULL"} {
    error "ci spares: no $spare or $register"
  }
  set data [[$source findITerm D] getNet]
  $flop setDoNotTouch 0
  [[$flop findITerm D] getNet] setDoNotTouch 0
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $data
  puts "ci spares: $spare takes the data of $register, its clock still tied"
}

write_db $env(STAGE_OUT).odb
