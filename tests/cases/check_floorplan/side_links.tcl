# Edge-link pins of the good case on the side edges

# Run from the project root with LEVEL=evr_partition and SETTINGS pointing at settings.tcl here,
# before make_bad.tcl. Each lo pin goes to the west edge and its hi partner level with it on the east.
set case_dir [file dirname [file normalize [info script]]]
source [file join $case_dir .. .. .. flow common.tcl]
read_layouts
read_def $case_dir/good.def
set block [ord::get_db_block]
set die [$block getDieArea]
set layer [[[ord::get_db] getTech] findLayer Metal3]

# Move one pin to an edge, as a horizontal Metal3 shape at height y
proc move_pin {name x_edge y} {
  set bterm [$::block findBTerm $name]
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  set pin [odb::dbBPin_create $bterm]
  if {$x_edge == [$::die xMin]} {
    odb::dbBox_create $pin $::layer $x_edge [expr {$y - 100}] [expr {$x_edge + 720}] [expr {$y + 100}]
  } else {
    odb::dbBox_create $pin $::layer [expr {$x_edge - 720}] [expr {$y - 100}] $x_edge [expr {$y + 100}]
  }
  $pin setPlacementStatus PLACED
}

# Pair each lo pin with its hi partner from the north end down
set index 0
foreach bterm [lsort -dictionary [lmap b [$block getBTerms] {$b getName}]] {
  if {![regexp {^lo_([a-z]+)_(out|in)(.*)$} $bterm -> bus direction rest]} {
    continue
  }
  set partner "hi_${bus}_[expr {$direction eq "out" ? "in" : "out"}]$rest"
  set y [expr {[$die yMax] - 10080 - $index * 840}]
  move_pin $bterm [$die xMin] $y
  move_pin $partner [$die xMax] $y
  incr index
}
puts "moved $index edge-link pin pairs to the side edges"
write_def $case_dir/good.def
