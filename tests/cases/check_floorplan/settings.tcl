# Miniature partition for the floorplan check

# Partition rules, with two small memories, two chains, little logic and a sparse grid
source [file join [file dirname [info script]] .. .. .. flow settings_evr_partition.tcl]
set sram_masters {RM_IHPSG13_1P_256x16_c2_bm_bist}
set hit_sram_master RM_IHPSG13_1P_256x16_c2_bm_bist
set scan_chains {
  {scan_in[0]} {scan_out[0]}
  {scan_in[1]} {scan_out[1]}
}
set core_straps {
  TopMetal1 4.0 100.0 15.0 46.0
}
set check_utilization {0.01 0.10}
# The miniature's small memories have their own pins, so their straps go unchecked here
unset check_sram_strapped_pins
