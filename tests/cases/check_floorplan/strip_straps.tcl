# Partition grid without its Metal5 straps

# Run from the project root with LEVEL=evr_partition, DEF the placed partition and FAULTY_DEF the output.
source [file join [file dirname [file normalize [info script]]] .. .. .. flow common.tcl]
read_layouts
read_def $::env(DEF)
set block [ord::get_db_block]

# Drop every supply wire that holds a Metal5 strap, with its cuts
set dropped 0
foreach name [list $power_net $ground_net] {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal5"} {
        odb::dbSWire_destroy $swire
        incr dropped
        break
      }
    }
  }
}
puts "strip_straps: $dropped supply wires with Metal5 straps dropped"
write_def $::env(FAULTY_DEF)
