# Setup repair by sizing leaves a cell that has no stronger size, so a failing path keeps such a cell
# on a long net (r20: an xor2_1 into the replica's product sum, 47 fF at a 0.63 ns transition). Each
# one on a path within the margin, with a transition over the limit at the slow corner, gets a buffer
# beside it that drives the net in its place.
proc buffer_weak_drivers {margin slew_limit buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set drivers [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output"} continue
            set net [get_nets -quiet -of_objects $pin]
            if {![llength $net]} continue
            if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
            if {[get_property $pin slew_max] < $slew_limit} continue
            set cell [get_cells -of_objects $pin]
            if {![regexp {^(.*_)([0-9]+)$} [get_property $cell ref_name] -> family size]} continue
            set sizes [lmap lib_cell [get_lib_cells $family*] {
                regexp -inline "^${family}(\[0-9\]+)$" [get_property $lib_cell name]
            }]
            set largest [tcl::mathfunc::max {*}[lmap match $sizes {expr {[llength $match] ? [lindex $match 1] : 0}}]]
            if {$size < $largest} continue
            dict set drivers [get_full_name $net] [sta::sta_to_db_inst $cell]
        }
    }
    set added 0
    dict for {net cell} $drivers {
        set box [$cell getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -net $net -buffer_cell $buffer_cell -location [list $x $y] -buffer_name eco_drive_$added
        puts "weak drivers: $net of [$cell getName] ([[$cell getMaster] getName]) now driven by a $buffer_cell"
        incr added
    }
    return $added
}
