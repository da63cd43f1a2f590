source flow/libraries.tcl
source flow/constraints.tcl
source flow/reports.tcl
set input $::env(INPUT)
set output $::env(OUTPUT)
read_db $input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_wire_parasitics
set_dont_use [get_lib_cells $repair_dont_use]

# Timing on the kit's own cell views (flow/libraries.tcl) and on this database's extraction, one file a
# corner. Every net of the database is in it, so no estimate is dropped; a net that repair changes is
# estimated again from placement.
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $input.$corner.spef }

# A cell made and removed before any repair. Sizing as the first edit of a session stopped with a
# segmentation fault in the global router's callback on the swapped cell (grt::GlobalRouter::addDirtyNet),
# and ran once electrical repair had added cells before it.
set probe [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] v1_2_probe]
set probe_net [odb::dbNet_create $block v1_2_probe]
[$probe findITerm A] connect $probe_net
odb::dbInst_destroy $probe
odb::dbNet_destroy $probe_net
report_corner_slack "v1_2, extracted" $output.before.timing
report_clock_paths clk_core 10 $output.before.paths

# release 1.1's cells
set released [dict create]
set file [open $::env(RELEASED_STATE) r]
while {[gets $file line] >= 0} { dict set released [lindex $line 0] [lindex $line 2] }
close $file

# A released cell keeps its origin. One that repair made wider keeps its new size only where the wider
# cell fits there among the released cells, and goes back to its old size otherwise.
proc row_spans {} {
    set spans [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $::released [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $spans
}
proc hold_origins {label} {
    set spans [row_spans]
    set core [$::block getCoreArea]
    set kept 0
    set undone 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name]} continue
        set old [dict get $::released $name]
        set master [$inst getMaster]
        if {[$master getName] eq $old} continue
        set box [$inst getBBox]
        set fits [expr {[$box xMax] <= [$core xMax]}]
        foreach span [dict get $spans [$box yMin]] {
            lassign $span low high other
            if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]} { set fits 0; break }
        }
        if {$fits} { incr kept; continue }
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr undone
    }
    puts "v1_2: $label: $kept released cells resized in place, $undone sizes undone for want of room"
}

# The margin covers the new nets' placement estimates against their routing, and sign-off's typical
# corner, which this session does not time.
set v1_2_setup_margin 0.05

# Setup by sizing first. Repair estimates each resized cell's nets again from placement, which read up to
# 0.15 ns faster than their routing on the equalizer's sums, so every pass is judged on the extraction read
# again: the wires are unchanged by sizing, and every net is in it.
proc read_extraction {} {
    foreach corner {slow fast} { read_spef -corner $corner $::input.$corner.spef }
}
proc setup_slack {} {
    set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
    return [sta::time_sta_ui [$worst slack]]
}
set last_slack -Inf
for {set pass 1} {$pass <= 4} {incr pass} {
    repair_timing -setup -setup_margin $v1_2_setup_margin -max_iterations $setup_repair_iterations -skip_buffering \
        -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_vt_swap
    hold_origins "sizing pass $pass"
    read_extraction
    set slack [setup_slack]
    puts [format "v1_2: sizing pass %d, setup %.3f ns on the extraction" $pass $slack]
    if {$slack >= $v1_2_setup_margin || ($pass > 1 && $slack <= $last_slack)} break
    set last_slack $slack
}
report_corner_slack "v1_2, sized" $output.sized.timing
report_clock_paths clk_core 10 $output.sized.paths

# then electrical repair of the new nets, buffering, and hold with scan_en free so that shift paths get it too
repair_design -max_wire_length $repair_max_wire_length -cap_margin $repair_cap_margin
hold_origins "design repair"
repair_timing -setup -setup_margin $v1_2_setup_margin -max_iterations $setup_repair_iterations \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_vt_swap
hold_origins "buffering"
unset_dont_use [get_lib_cells sg13g2_dlygate*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
hold_origins "hold"
repair_design -max_wire_length $repair_max_wire_length -cap_margin $repair_cap_margin
hold_origins "design repair after hold"

# new cells legalized into free sites, every released cell held where it stands
set status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]]} continue
    dict set status $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst value} $status { $inst setPlacementStatus $value }
check_placement -verbose
report_corner_slack "v1_2, repaired" $output.timing
write_db $output.odb
