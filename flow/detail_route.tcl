source flow/libraries.tcl
read_db $build_dir/8_grt.odb

# fill ahead of the router, no decap
filler_placement $fill_cells
global_connect
check_placement -verbose

set_routing_layers -signal $signal_layers
detailed_route -output_drc $build_dir/9_route.drc -verbose 1

# diodes for what the global route repair missed, in room made by taking the fill out again
if {[check_antennas -report_file $build_dir/9_route.first.antenna]} {
    remove_fillers
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_placement
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $build_dir/9_route.drc -verbose 1
}
check_antennas -report_file $build_dir/9_route.antenna

write_db $build_dir/9_route.odb
