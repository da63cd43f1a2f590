source flow/config.tcl
set_thread_count $thread_count
source flow/constraints.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set label "kit $mode $corner"

proc fail {message} {
    puts "kit timing: FAIL $message"
    exit 1
}

# standard cells and macros from the installed kit, whose cell views must be revision 0.1.4
set cell_lib [lindex $libs($corner) 0]
set file [open $cell_lib]
set header [read $file 4000]
close $file
if {![regexp {revision : "\$Revision: ([0-9.]+) \$"} $header -> revision]} { fail "no revision in $cell_lib" }
if {$revision ne "0.1.4"} { fail "$cell_lib is revision $revision, not 0.1.4" }
puts "cells: [file tail $cell_lib], revision $revision"
foreach lib $libs($corner) { read_liberty $lib }

foreach input {DATABASE SPEF} {
    if {![file exists $::env($input)]} { fail "no file $::env($input)" }
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_checked_sdc constraints/$mode.sdc
read_spef $::env(SPEF)

# instances of a path from its launching register or input port to its endpoint
proc path_cells {path_end} {
    set pins [[$path_end path] pins]
    set start [expr {[llength $pins] - 1}]
    for {set index 0} {$index < [llength $pins]} {incr index} {
        if {[regexp {/(CLK|A_CLK|B_CLK)$} [get_full_name [lindex $pins $index]]]} { set start $index; break }
    }
    set cells {}
    foreach pin [lreverse [lrange $pins 0 $start]] {
        set instance [$pin instance]
        if {$instance eq "NULL" || [get_full_name $instance] eq ""} continue
        set entry [list [get_full_name $instance] [get_property $instance ref_name]]
        if {[lindex $cells end] ne $entry} { lappend cells $entry }
    }
    return [list [get_full_name [lindex $pins $start]] $cells]
}

set lines {}
set details {}
foreach delay {max min} check {setup hold} {
    set worst [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $worst]} { fail "no $check path" }
    set wns [tcl::mathfunc::min {*}[lmap path_end $worst {$path_end slack}]]
    set failing [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach path_end $failing { set tns [expr {$tns + [$path_end slack]}] }
    lappend lines [format "%s %s, WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $label $check \
        [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $failing]]

    # five worst endpoints over every path group
    set candidates [find_timing_paths -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
    set ranked [lrange [lsort -real -index 0 [lmap path_end $candidates {list [$path_end slack] $path_end}]] 0 4]
    lappend details "" "$label $check, five worst endpoints" [format "%-8s %-64s %s" slack startpoint endpoint]
    foreach entry $ranked {
        lassign $entry slack path_end
        lassign [path_cells $path_end] startpoint cells
        lappend details [format "%-8.3f %-64s %s" [sta::time_sta_ui $slack] $startpoint [get_full_name [$path_end pin]]]
    }
    lassign [path_cells [lindex $ranked 0 1]] startpoint cells
    lappend details "" "$label $check, cells of the worst path ([llength $cells])"
    foreach cell $cells { lappend details [format "  %-24s %s" [lindex $cell 1] [lindex $cell 0]] }
}

set file [open $::env(REPORT).timing w]
foreach line $lines { puts $line; puts $file $line }
close $file
set file [open $::env(REPORT).paths w]
foreach line $details { puts $line; puts $file $line }
close $file
