# Setup and hold of a routed database on its extracted parasitics, one mode and corner in a session of
# its own as at sign-off, since with both corners loaded the fast corner was timed with some of the
# slow one's values
source flow/config.tcl
set_thread_count $thread_count
source flow/constraints.tcl
source flow/reports.tcl
set corner $::env(CORNER)
set mode $::env(MODE)

# Standard cells from the Liberty that sign-off reads, the flow scripts' copy of the kit's views
# (revision 0.1.3). The kit's own revision 0.1.4, which the stages up to the ECO use, is 4 to 10%
# slower a stage: r25's worst path read -0.174 ns with it and +0.093 ns with this copy, as at sign-off.
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_views $corner].lib
foreach lib [lrange $libs($corner) 1 end] { read_liberty $lib }
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc
read_spef $::env(SPEF)

if {$mode eq "func"} { report_clock_paths clk_core 5 $::env(REPORT).paths }
set lines {}
foreach delay {max min} check {setup hold} {
    set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set wns [tcl::mathfunc::min {*}[lmap path_end $worst {$path_end slack}]]
    set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path_end $failing { set tns [expr {$tns + [$path_end slack]}] }
    lappend lines [format "%s: %s %s %s, WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $::env(LABEL) $mode $corner $check \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $failing]]
}
set file [open $::env(REPORT).timing w]
foreach line $lines { puts $line; puts $file $line }
close $file
