source flow/config.tcl
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
source flow/constraints.tcl

proc fail {message} {
    puts "FAIL $message"
    puts "port insertion: FAIL"
    exit 1
}

# one corner a session, as the Liberty views are written
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![info exists libs($corner)]} { fail "no corner $corner, only [array names libs]" }
foreach lib $libs($corner) { read_liberty $lib }

# the parasitics that the corner's Liberty view was written on
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build_dir/9_final.odb"}]
if {[info exists ::env(SPEF)]} {
    set parasitics $::env(SPEF)
} elseif {$corner in {slow fast}} {
    set parasitics $build_dir/9_final.$corner.spef
} else {
    set parasitics $build_dir/views/$design_top.spef
}
foreach file [list $database $parasitics] {
    if {![file exists $file]} { fail "no file $file" }
}
read_db $database
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# derates off, so that the arrivals compare with the Liberty view's clock tree paths, which carry none
set_timing_derate -early 1.0
set_timing_derate -late 1.0
read_spef $parasitics
puts "port insertion: $database, $parasitics, $corner corner, func mode"

# registers that capture from an input port or launch to an output port
set clock_ports [get_ports [list clk_core lane_i_clk lane_q_clk tx_clk ring_clk]]
set registers [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    if {$port in $clock_ports} continue
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set pins [sta::get_fanout -from $port -endpoints_only -flat]
    } else {
        set pins [sta::get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $pins {
        if {[get_property $pin is_port]} continue
        dict lappend registers [get_full_name [get_cells -of_objects $pin]] $name
    }
}

# clock arrival at each register's clock pin. Clock gates are listed apart, since the Liberty view
# counts them as no sink of the tree.
set arrivals [dict create]
dict for {cell ports} $registers {
    set kind [expr {[get_property [get_cells $cell] ref_name] eq $clock_gate_cell ? "clock gates" : "registers"}]
    foreach pin [get_pins -of_objects [get_cells $cell] -filter "is_clock"] {
        foreach clock [get_property $pin clocks] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            dict lappend arrivals [list [get_name $clock] $kind] [list $early $late [get_full_name $pin]]
        }
    }
}
if {![dict size $arrivals]} { fail "no register on a port path has a clock arrival" }

puts [format "%-11s %-11s %5s %9s %9s  %s" clock sinks count "min ns" "max ns" "earliest and latest"]
foreach key [lsort [dict keys $arrivals]] {
    set sinks [dict get $arrivals $key]
    set earliest [lindex [lsort -real -index 0 $sinks] 0]
    set latest [lindex [lsort -real -index 1 $sinks] end]
    puts [format "%-11s %-11s %5d %9.3f %9.3f  %s, %s" {*}$key [llength $sinks] [lindex $earliest 0] \
        [lindex $latest 1] [lindex $earliest 2] [lindex $latest 2]]
}

# clock insertion that a Liberty view carries, as the rise values of its clock tree path arcs
if {[info exists ::env(LIBERTY)]} {
    if {![file exists $::env(LIBERTY)]} { fail "no Liberty view $::env(LIBERTY)" }
    set file [open $::env(LIBERTY)]
    set pin ""
    set type ""
    set insertion [dict create]
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $line -> type]} {
        } elseif {$type ne "" && [regexp {^\s*cell_rise} $line]} {
            while {![regexp {values\s*\(\s*"([^"]+)"} $line -> value]} {
                if {[gets $file line] < 0} { fail "$::env(LIBERTY) ends inside the ${type}_clock_tree_path of $pin" }
            }
            dict set insertion $pin $type $value
            set type ""
        }
    }
    close $file
    if {![dict size $insertion]} { fail "$::env(LIBERTY) holds no clock tree path" }
    puts "Liberty view $::env(LIBERTY)"
    puts [format "%-11s %9s %9s" clock "min ns" "max ns"]
    foreach pin [lsort [dict keys $insertion]] {
        foreach type {min max} {
            if {![dict exists $insertion $pin $type]} { fail "$pin has no ${type}_clock_tree_path" }
        }
        puts [format "%-11s %9.3f %9.3f" $pin [dict get $insertion $pin min] [dict get $insertion $pin max]]
    }
}
puts "port insertion: done"
