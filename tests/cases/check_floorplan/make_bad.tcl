# Faults for the floorplan check

# Run from the project root with LEVEL=evr_partition and SETTINGS pointing at settings.tcl here.
set case_dir [file dirname [file normalize [info script]]]
source [file join $case_dir .. .. .. flow common.tcl]
read_layouts
read_def $case_dir/good.def
set block [ord::get_db_block]

# Turn the west memory so that its pins face the die edge
set memory [$block findInst {u_hit_buffer0\/u_sram\/u_macro}]
lassign [$memory getLocation] x y
$memory setPlacementStatus PLACED
$memory setOrient R270
$memory setLocation $x $y
$memory setPlacementStatus FIRM

# Move a hit pin of the east half to the north edge
set pin [lindex [[$block findBTerm {hit1_data[0]}] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set die [$block getDieArea]
set x [expr {[$die xMax] / 2 + 20000}]
odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $height}] [expr {$x + $width}] [$die yMax]

# Put a cell into the keep-out of the east memory
set east [[$block findInst {u_hit_buffer1\/u_sram\/u_macro}] getBBox]
set cell [$block findInst u_out_buffer0]
$cell setLocation [expr {[$east xMin] - 4800}] [expr {[$east yMin] + 37800}]

# Splice the first register of chain 1 onto the end of chain 0
set chain0_end [[$block findBTerm {scan_out[0]}] getNet]
set chain1_start [[$block findBTerm {scan_in[1]}] getNet]
foreach iterm [$chain1_start getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    set moved [$iterm getInst]
  }
}
set moved_out [[$moved findITerm Q] getNet]
foreach iterm [$moved_out getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
    $iterm connect $chain1_start
  }
}
set scan_out [$block findBTerm {scan_out[0]}]
$scan_out disconnect
$scan_out connect $moved_out
[$moved findITerm SCD] disconnect
[$moved findITerm SCD] connect $chain0_end

write_def $case_dir/bad.def
