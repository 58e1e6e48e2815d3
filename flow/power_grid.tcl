# Power grid

source [file join [file dirname [info script]] common.tcl]

load_stage 2_2_scan_swap
set block [ord::get_db_block]
connect_supplies
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Straps given as layer, width, pitch, offset and gap to the other net
proc add_straps {grid straps {extension -extend_to_core_ring}} {
  foreach {layer width pitch offset spacing} $straps {
    add_pdn_stripe -grid $grid -layer $layer -width $width -pitch $pitch -offset $offset \
      -spacing $spacing $extension
  }
}

# Narrow via stacks from the rails, which otherwise block Metal2 to Metal5 under the whole strap
proc rail_via_options {layers} {
  if {[lindex $layers 0] eq "Metal1"} {
    return [list -max_columns $::rail_via_columns]
  }
  return {}
}

if {$design eq "evr_partition"} {
  # Build rails and straps, with the supply pins on the top layer of the grid
  define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
  # Take the straps, which are the supply pins, to the die edge, where the top feeds them from below
  add_straps core $core_straps -extend_to_boundary
  foreach layers $core_connects {
    add_pdn_connect -grid core -layers $layers {*}[rail_via_options $layers]
  }

  # Join the memories' Metal4 supply pins, which run across the strips
  define_pdn_grid -name sram -macro -cells $hit_sram_master -halo $sram_grid_halo $sram_grid_extent
  foreach {layer width pitch offset spacing count first} $sram_strap_sets {
    add_pdn_stripe -grid sram -layer $layer -width $width -pitch $pitch -offset $offset \
      -spacing $spacing -number_of_straps $count -starts_with $first
  }
  foreach layers $sram_connects {
    add_pdn_connect -grid sram -layers $layers
  }
  pdngen
} else {
  # Build the ring in the margin, rails and straps
  define_pdn_grid -name core -voltage_domains CORE
  add_pdn_ring -grid core -layers $ring_layers -widths $ring_width -spacings $ring_spacing \
    -core_offsets $ring_core_offset
  add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
  add_straps core $core_straps
  foreach layers $core_connects {
    add_pdn_connect -grid core -layers $layers {*}[rail_via_options $layers]
  }

  # Cross the histogram memories' Metal4 supply pins with Metal5
  define_pdn_grid -name sram -macro -cells $histogram_sram_master -halo $sram_grid_halo $sram_grid_extent
  add_straps sram $sram_straps
  foreach layers $sram_connects {
    add_pdn_connect -grid sram -layers $layers
  }

  # Join the partitions' TopMetal1 supply pins from the TopMetal2 straps
  define_pdn_grid -name partition -macro -cells evr_partition -halo $partition_grid_halo -grid_over_boundary
  add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
  pdngen

  source $flow_dir/supply_taps.tcl
}

# Check that every shape reaches a supply pin
foreach net [list $power_net $ground_net] {
  check_power_grid -net $net -floorplanning
}
save_stage 2_floorplan
