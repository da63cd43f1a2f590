source flow/lockmon/libraries.tcl
source flow/constraints.tcl
source flow/reports.tcl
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

# Repair sees every net estimated from placement. Release 1.0's extraction is not read over the
# estimate, because read_spef drops the estimate of every net that the file does not hold, and the new
# nets then read as wireless (a routed -0.849 ns path read +3.168 ns so). The released netlist is held
# as it is, apart from the nets that the new cells join and the cells on them, so repair acts on the
# patch and its borders alone.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
estimate_parasitics -placement
set joined [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set joined [$net getName] 1 }
    }
}
set held_cells 0
set held_nets 0
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} continue
    set beside 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $joined [$net getName]]} { set beside 1; break }
    }
    if {!$beside} { $inst setDoNotTouch 1; incr held_cells }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $joined [$net getName]]} { $net setDoNotTouch 1; incr held_nets }
}
puts "lockmon: $held_cells released cells and $held_nets of their nets held for repair"
report_corner_slack "lockmon, patched" $build_dir/9_eco.patched.timing
report_clock_paths clk_core 10 $build_dir/9_eco.patched.paths

# electrical repair for the new nets (the zero's fanout of 208 first), then setup by sizing and
# buffering, and hold with scan_en free so that the new scan links get it too
repair_design -max_wire_length $repair_max_wire_length -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin 0.1 -max_iterations $setup_repair_iterations -skip_gate_cloning -skip_pin_swap
unset_dont_use [get_lib_cells sg13g2_dlygate*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
repair_design -max_wire_length $repair_max_wire_length -cap_margin $repair_cap_margin
foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
foreach net [$block getNets] { $net setDoNotTouch 0 }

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
estimate_parasitics -placement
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
