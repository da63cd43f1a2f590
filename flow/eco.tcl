source flow/libraries.tcl
source flow/constraints.tcl
source flow/reports.tcl
read_db $build_dir/9_route.odb
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
# wire values for the buffering that repair adds
set_wire_parasitics
set_dont_use [get_lib_cells $repair_dont_use]
set block [ord::get_db_block]

# the ECO's own limits: clock transitions at the slow corner (sign-off allows 150 ps at the typical
# one, about 1.11 times less), and capacitance margin, since r19's ECO at 20% left one SRAM read-data
# pin at 64.5 fF against 64
set eco_clock_slew_limit 0.15
set eco_cap_margin 30

# Untouched nets keep the parasitics extracted from their routed wires (9_route.slow.spef and
# 9_route.fast.spef, written by a session of its own, each read for its own corner as at sign-off). A net that repair changes is estimated again from placement, with the wire
# values scaled to the extraction: the estimate is set up first, and the extraction read over it.
# Without an estimate, repair reads a changed net with no wire at all and reports it as mended.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# fill out first: taking it out afterwards marks the supply nets stale, and repair then stops (EST-0104)
remove_fillers
proc read_routed_parasitics {} {
    foreach corner {slow fast} { read_spef -corner $corner $::build_dir/9_route.$corner.spef }
}
estimate_parasitics -placement
read_routed_parasitics
report_corner_slack "route, before the eco" $build_dir/9_eco.before.timing

# where every cell stands, what it is and what its pins join, to find the nets that the repair
# touches (pin swaps change only the joins)
proc cell_state {inst} {
    set joins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend joins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] $joins]
}
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] { dict set states [$inst getName] [cell_state $inst] }
    return $states
}
set before [cell_states $block]
source flow/weak_drivers.tcl
buffer_weak_drivers 0.1 0.35 sg13g2_buf_4
source flow/clock_slew.tcl
upsize_split_clock_buffers sg13g2_buf_16
split_slow_clock_nets $eco_clock_slew_limit sg13g2_buf_16 100 200
# these edits ran outside repair, which stops on them (EST-0104) unless the estimate is made again; the
# extraction read over it keeps the untouched nets' routed values
estimate_parasitics -placement
read_routed_parasitics
repair_design -max_wire_length $repair_max_wire_length -cap_margin $eco_cap_margin
# Setup repair by cell sizing only. Buffering here strung buffers into the replica's product sums on
# r14, and the nets that it touched came back from the router with detours (-0.984 ns extracted before,
# -2.337 ns after). Sizing alone took r20's routed database from -0.287 to -0.108 ns extracted (e20s).
repair_timing -setup -setup_margin 0.1 -max_iterations $setup_repair_iterations -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
# scan_en free, so that the shift links get hold repair as well
unset_dont_use [get_lib_cells sg13g2_dlygate*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
# hold buffers add loads: fanout and capacitance once more (r14: one net at a fanout of 9 after them)
repair_design -max_wire_length $repair_max_wire_length -cap_margin $eco_cap_margin
detailed_placement
check_placement -verbose
report_corner_slack "eco, placed" $build_dir/9_eco.placed.timing

# Only the nets of new, resized or moved cells lose their wires; every other net keeps its routing.
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [dict size $touched] nets of [llength [$block getNets]] to route again"
# Guides for every net from a fresh global route; the router keeps the wires that still stand and
# routes the nets without. An incremental global route from the guides in the database stopped inside
# repair (GRT-0703, a pin with no segment: cells had moved since those guides were made).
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
