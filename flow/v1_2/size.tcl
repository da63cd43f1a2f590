source flow/v1_2/repair_common.tcl

# Timing on the kit's own cell views (flow/libraries.tcl) and on this database's extraction, one file a
# corner. Sizing runs in a session of its own after a global route: as the first edit of a session
# without one, it stopped with a segmentation fault in the router's callback on the swapped cell
# (grt::GlobalRouter::addDirtyNet), and with the routes loaded, electrical repair builds its trees from
# them and stopped on a net whose route the undone sizes had left behind (RSZ-0074).
global_route -congestion_report_file $output.congestion.rpt
estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $extraction.$corner.spef }
report_corner_slack "v1_2, extracted" $output.before.timing
report_clock_paths clk_core 10 $output.before.paths

# Setup by sizing first. Repair estimates each resized cell's nets again from placement, which read up to
# 0.15 ns faster than their routing on the equalizer's sums, so every pass is judged on the extraction read
# again: the wires are unchanged by sizing, and every net is in it.
proc read_extraction {} {
    foreach corner {slow fast} { read_spef -corner $corner $::extraction.$corner.spef }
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

write_db $output.odb
