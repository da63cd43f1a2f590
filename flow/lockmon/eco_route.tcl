source flow/lockmon/libraries.tcl
source flow/constraints.tcl
source flow/reports.tcl
set start_dir $::env(START_DIR)
read_db $build_dir/9_eco_patch.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_wire_parasitics
set_dont_use [get_lib_cells $repair_dont_use]

# released cells, their places, masters, orientations and joins, as the patch stage found them
proc cell_state {inst} {
    set joins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend joins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] $joins]
}
set start [dict create]
set start_file [open $build_dir/9_eco_patch.start r]
while {[gets $start_file line] >= 0} { dict set start [lindex $line 0] [lrange $line 1 end] }
close $start_file

# Untouched nets keep release 1.0's extracted parasitics, each corner's file read for its corner. A
# net that the patch or repair changes is estimated from placement, scaled to the extraction.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
proc read_routed_parasitics {} {
    estimate_parasitics -placement
    foreach corner {slow fast} { read_spef -corner $corner $::start_dir/9_final.$corner.spef }
}
read_routed_parasitics
report_corner_slack "lockmon, patched" $build_dir/9_eco.patched.timing
report_clock_paths clk_core 10 $build_dir/9_eco.patched.paths

# electrical repair for the new nets (the zero's fanout of 208 first), then setup by sizing and
# buffering, and hold with scan_en free so that the new scan links get it too
repair_design -max_wire_length $repair_max_wire_length -cap_margin $repair_cap_margin
read_routed_parasitics
repair_timing -setup -setup_margin 0.05 -max_iterations $setup_repair_iterations -skip_gate_cloning -skip_pin_swap
unset_dont_use [get_lib_cells sg13g2_dlygate*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_design -max_wire_length $repair_max_wire_length -cap_margin $repair_cap_margin

# legalized with the released cells held, apart from those that repair resized
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    if {[lindex [dict get $start $name] 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
read_routed_parasitics
report_corner_slack "lockmon, repaired" $build_dir/9_eco.placed.timing

# Only the nets of new, resized or moved cells, and nets whose joins changed, lose their wires. Every
# other net keeps its routing.
set touched [dict create]
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {[dict exists $start $name]} {
        set old [dict get $start $name]
        if {$old eq $state} continue
        if {[lindex $old 1] ne [lindex $state 1]} { incr resized }
        if {[lindex $old 0] ne [lindex $state 0]} { incr moved }
    } else {
        incr added
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
puts "lockmon: $added cells added, $resized resized, $moved moved"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "lockmon: [dict size $touched] nets of [llength [$block getNets]] to route again"
global_route -congestion_report_file $build_dir/9_eco.congestion.rpt

filler_placement $fill_cells
global_connect
set_routing_layers -signal $signal_layers
detailed_route -output_drc $build_dir/9_eco.drc -verbose 1

# diodes for the nets that the new routing lengthened
if {[check_antennas -report_file $build_dir/9_eco.first.antenna]} {
    remove_fillers
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build_dir/9_eco.drc -verbose 1
}
check_antennas -report_file $build_dir/9_eco.antenna
write_db $build_dir/9_eco.odb
