source flow/v1_2/repair_common.tcl

# The sized database on the extraction, which still holds every net and wire. A net that repair changes
# is estimated again from placement.
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $extraction.$corner.spef }
report_corner_slack "v1_2, sized" $output.before.timing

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
