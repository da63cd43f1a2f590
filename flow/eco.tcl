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

# parasitics from the routed wires, with the kit's extraction rules. Extraction rewrites every wire and
# drops the router's minimum-area patches, so the database is written before it. Here the loss does not
# matter, since every signal wire is routed again below.
define_process_corner -ext_model_index 0 nominal
proc extract_routed {spef} {
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $spef
    read_spef $spef
}
extract_routed $build_dir/9_eco.routed.spef
report_corner_slack "route, before the eco" $build_dir/9_eco.before.timing

remove_fillers
repair_design -max_wire_length $repair_max_wire_length
repair_timing -setup -setup_margin $eco_setup_margin -max_iterations $setup_repair_iterations
# scan_en free, so that the shift links get hold repair as well
unset_dont_use [get_lib_cells sg13g2_dlygate*]
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

# every signal wire is routed again, global route included. An incremental route of the changed nets
# stopped on pin jogs that the router could not read back (DRT-1010), and an incremental global route
# of every net stopped on congestion that a full one does not meet (GRT-0232, r14).
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: $rerouted nets to route again"
set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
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

extract_routed $build_dir/9_eco.spef
report_clock_paths clk_core 5 $build_dir/9_eco.paths
report_corner_slack "eco" $build_dir/9_eco.timing
