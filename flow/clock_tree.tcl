source flow/libraries.tcl
source flow/constraints.tcl
source flow/reports.tcl
source flow/repair.tcl
read_db $build_dir/6_dpl.odb
read_checked_sdc constraints/func.sdc

set_wire_parasitics
set_routing_layers -signal $signal_layers
set_dont_use [get_lib_cells $repair_dont_use]

# root gates side by side at the clk_core pin, so that the gated and the free branch start together.
# the tree builder then moves both to the centre of the flip-flops that they drive.
set block [ord::get_db_block]
set root_gates [get_cells -of_objects [get_nets clk_core]]
if {[llength $root_gates] != 2 || [llength [get_cells $root_gates -filter "ref_name == $clock_gate_cell"]] != 2} {
    error "clk_core drives [llength $root_gates] cells, not the two root gates"
}
set pin_box [[$block findBTerm clk_core] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set core_y0 [[$block getCoreArea] yMin]
set spread 2000
foreach gate $root_gates side {-1 1} {
    set inst [$block findInst [get_full_name $gate]]
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {$pin_x + ($side < 0 ? -$spread - $width : $spread)}] $core_y0
    $inst setPlacementStatus PLACED
    puts "clock tree: root gate [$inst getName] at the clk_core pin"
}
detailed_placement

# trees for every clock, leaves within the fanout limit of 8. The largest buffer in the list took
# 0.25 ns off the core insertion at placement (3.40 to 3.15 ns) and skew from 0.77 to 0.58 ns.
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_split_buffer sg13g2_buf_8
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 600
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
    -repair_clock_nets
source flow/clock_balance.tcl
remove_root_buffers root_gate.gate_cell
split_clock_fanout $cts_cluster_size $cts_split_buffer
detailed_placement

# port budgets against the built tree
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
estimate_parasitics -placement

# both root gates drive their trees through a buffer, and the two branches are balanced together
buffer_gate_output root_gate.gate_cell sg13g2_buf_8
buffer_gate_output free_gate.gate_cell sg13g2_buf_8
detailed_placement
balance_core_tree 0.45 sg13g2_buf_4 0.15
detailed_placement
estimate_parasitics -placement

report_clock_skew
report_corner_slack "clock tree, before repair" $build_dir/7_cts.unrepaired.timing

# timing repair, setup at the slow corner and hold at the fast one
# setup repair is bounded, since a design that misses by nanoseconds would keep it busy for hours
repair_setup_without_runs -max_iterations $setup_repair_iterations

# delay cells for hold only
unset_dont_use [get_lib_cells sg13g2_dlygate*]
# scan_en free, so that the shift links from each Q to the next SCD get hold repair as well
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_paths clk_core 5 $build_dir/7_cts.paths
report_corner_slack "clock tree" $build_dir/7_cts.timing
write_db $build_dir/7_cts.odb
