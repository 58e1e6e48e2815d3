# Synthesis of one level

# Take the words top=, sdc=, out=, and optionally blackbox=, view_lib=, view_lef=, threads=, rtl=
set settings [dict create blackbox {} view_lib {} view_lef {} threads 4 rtl rtl]
foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected KEY=VALUE, got '$word'"
    }
    dict set settings $key $value
}
foreach key {top sdc out} {
    if {![dict exists $settings $key]} {
        error "synth.tcl: $key= is missing"
    }
}
set top [dict get $settings top]
set out [dict get $settings out]
file mkdir $out
set rtl [dict get $settings rtl]
puts "synth: $top from $rtl/ with [dict get $settings sdc], results in $out"

set_thread_count [dict get $settings threads]

# Read the cell and SRAM libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach view [dict get $settings view_lib] {
    read_liberty $view
}

# Read the technology, cell and SRAM views for the wire estimate
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach view [dict get $settings view_lef] {
    read_lef $view
}

# Bar cells that do not belong in a synthesized netlist
# Scan flops come in with scan insertion, and delay cells with hold repair.
# The kit's flow platform bars sg13g2_dfrbp_2 as well.
set_dont_use -quiet {sg13g2_IOPad* sg13g2_sdf* sg13g2_dlygate* sg13g2_dfrbp_2 sg13g2_sighold sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# Keep registers as written, named by their instance path
set_flatten_separator /
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, finding each module in the RTL folder by its name
puts "synth: reading the design"
set sources [list -top $top -include $rtl -library_dir $rtl]
foreach box [dict get $settings blackbox] {
    lappend sources -blackbox $box
}
read_rtl {*}$sources $rtl/$top.v
read_sdc -read_dir /opt/signoff [dict get $settings sdc]

# Count port budgets from the clock at the registers, as sign-off does.
# A given latency makes every clock arrive as given, and a tree is then
# estimated only behind clock gates.
foreach clock [all_clocks] {
    set_clock_latency 0.001 $clock
}

# Keep instantiated clock gates, also those that are always enabled
set gates {}
set flops [dict create]
foreach cell [all_registers -cells] {
    dict set flops [get_full_name $cell] 1
}
foreach cell [get_cells -hierarchical *] {
    if {[dict exists $flops [get_full_name $cell]]} {
        continue
    }
    if {[get_property $cell ref_name] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
        lappend gates $cell
    }
}
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "synth: [llength $gates] clock gates kept"

# Keep the tie cells of metal-programmable constants, both cells of each pair
set ties {}
foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend ties $cell
    }
}
if {[llength $ties]} {
    set_dont_touch $ties
}
puts "synth: [llength $ties] tie cells of metal-programmable constants kept"

puts "synth: building"
synthesize -effort high

# Write the reports
report_results > $out/synth_results.txt
report_checks -path_count 20 > $out/synth_paths.txt
report_estimate -path_count 4 > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt

# Count cells and registers per unit
# A unit is an instance of the top; a black box or macro there is a unit of one cell.
# A cell that synthesis made has no path in its name, so it goes to the unit
# whose cells it feeds, the first in name order where units share it, and to
# the top where it feeds none. Registers of the top stay with the top.
puts "synth: counting cells per unit"
set registers [dict create]
foreach cell [all_registers -cells] {
    if {![get_property $cell is_macro]} {
        dict set registers [get_full_name $cell] 1
    }
}
set unit_of [dict create]
set members [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string first / $name] >= 0} {
        set unit [lindex [split $name /] 0]
    } elseif {[get_property $cell area] eq "" || [get_property $cell is_macro]} {
        set unit $name
    } else {
        continue
    }
    dict set unit_of $name $unit
    dict lappend members $unit $cell
}
foreach unit [lsort [dict keys $members]] {
    set ends [get_pins -quiet -of_objects [dict get $members $unit] -filter "direction == input"]
    foreach cell [get_fanin -to $ends -only_cells] {
        set name [get_full_name $cell]
        if {![dict exists $unit_of $name] && ![dict exists $registers $name]} {
            dict set unit_of $name $unit
        }
    }
}
# Registers behind a clock gate: the clock pin's driver is a gate's output
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set gated [dict create]
foreach name [dict keys $registers] {
    set clock_pin [get_pins -quiet $name/CLK]
    if {[llength $clock_pin] == 0} {
        continue
    }
    set net [get_nets -quiet -of_objects $clock_pin]
    if {[llength $net] == 0} {
        continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set driver_cell [get_cells -quiet -of_objects $driver]
        if {[llength $driver_cell] && [get_property $driver_cell ref_name] in $gate_cells} {
            dict set gated $name 1
        }
    }
}

set counts [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set unit (top)
    if {[dict exists $unit_of $name]} {
        set unit [dict get $unit_of $name]
    }
    if {![dict exists $counts $unit]} {
        dict set counts $unit {0 0 0 0.0}
    }
    lassign [dict get $counts $unit] cells flops gated_flops area
    incr cells
    if {[dict exists $registers $name]} {
        incr flops
        if {[dict exists $gated $name]} {
            incr gated_flops
        }
    }
    set cell_area [get_property $cell area]
    if {$cell_area ne ""} {
        set area [expr {$area + $cell_area}]
    }
    dict set counts $unit [list $cells $flops $gated_flops $area]
}
set table [open $out/synth_counts.txt w]
puts $table [format "%-28s %8s %10s %8s %9s %12s" unit cells registers gated ungated area_um2]
set total {0 0 0 0.0}
foreach unit [lsort [dict keys $counts]] {
    lassign [dict get $counts $unit] cells flops gated_flops area
    puts $table [format "%-28s %8d %10d %8d %9d %12.1f" $unit $cells $flops $gated_flops [expr {$flops - $gated_flops}] $area]
    lassign $total all_cells all_flops all_gated all_area
    set total [list [expr {$all_cells + $cells}] [expr {$all_flops + $flops}] [expr {$all_gated + $gated_flops}] [expr {$all_area + $area}]]
}
lassign $total cells flops gated_flops area
puts $table [format "%-28s %8d %10d %8d %9d %12.1f" total $cells $flops $gated_flops [expr {$flops - $gated_flops}] $area]
puts $table [format "worst setup slack %.3f ns (ideal clocks, estimated wires)" [worst_slack -max]]
close $table

# Write the flat netlist
write_netlist -flat -paths $out/synth.v
puts "synth: wrote $out/synth.v, [dict size $counts] units, $cells cells, $flops registers"
