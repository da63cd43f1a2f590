# Setup and hold of a routed database on its extracted parasitics, one mode and corner in a session of
# its own as at sign-off, since with both corners loaded the fast corner was timed with some of the
# slow one's values
source flow/config.tcl
set_thread_count $thread_count
source flow/constraints.tcl
source flow/reports.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
foreach lib $libs($corner) { read_liberty $lib }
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
