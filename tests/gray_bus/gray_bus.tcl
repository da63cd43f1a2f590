source flow/libraries.tcl
set_thread_count $::env(MEASURE_THREADS)
source flow/constraints.tcl
source $::env(MEASURE_LIMITS)

proc fail {message} {
    puts "FAIL $message"
    puts "gray bus: FAIL"
    exit 1
}

# database, with an optional edit for the failing case
if {![file exists $::env(MEASURE_DATABASE)]} { fail "no database $::env(MEASURE_DATABASE)" }
read_db $::env(MEASURE_DATABASE)
if {[info exists ::env(MEASURE_EDIT)] && $::env(MEASURE_EDIT) ne ""} { source $::env(MEASURE_EDIT) }

# func mode, clocks propagated through the built trees
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# each corner on its own extraction
if {$::env(MEASURE_PARASITICS) eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
} else {
    foreach corner {slow fast} variable {MEASURE_PARASITICS MEASURE_FAST_PARASITICS} {
        if {![info exists ::env($variable)]} { fail "no $corner parasitics, $variable is not set" }
        if {![file exists $::env($variable)]} { fail "no $corner parasitics $::env($variable)" }
        read_spef -corner $corner $::env($variable)
        puts "parasitics: $corner $::env($variable)"
    }
}
sta::find_timing_cmd 1

# late arrival at a pin at one corner from one clock, edge time included; a clock arrival is
# tagged "(clock prop)", a data arrival names its launching clock source
proc late_arrival {pin clock corner transitions kind} {
    set marker [expr {$kind eq "clock" ? {\(clock prop\)} : {clk_src}}]
    set vertex [lindex [$pin vertices] 0]
    set found ""
    foreach transition $transitions {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp "^\\S+ $corner \[v^\]max (\\S+) \[v^\] $marker" [$path tag] -> path_clock]} continue
            if {$path_clock ne $clock} continue
            set time [expr {[$path arrival] * 1e9}]
            if {$found eq "" || $time > $found} { set found $time }
        }
        $paths finish
    }
    if {$found eq ""} { fail "no $clock arrival at [get_full_name $pin] at the $corner corner" }
    return $found
}

# first synchronizer stages, by the names that synthesis keeps
set first_stages [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\[ [ \\] ]} [$inst getName]]
    if {[regexp {^(lane_[iq])\.pointer_sync\[(\d+)\]\.(write|read)_sync\.stage1\$} $name -> lane bit kind]} {
        dict set first_stages "$lane.${kind}_gray" $bit $name
    } elseif {[regexp {^ref_window\.pointer_sync\[(\d+)\]\.word_sync\.stage1\$} $name -> bit]} {
        dict set first_stages ref_window.word_gray $bit $name
    }
}

set failures {}
proc figure {name value bound relation} {
    set line [format "FIGURE %s %.3f" $name $value]
    if {($relation eq "under" && $value >= $bound) || ($relation eq "at most" && $value > $bound)} {
        append line [format "  not %s %.3f, FAIL" $relation $bound]
        lappend ::failures $name
    } else {
        append line [format "  %s %.3f" $relation $bound]
    }
    puts $line
}

foreach corner {slow fast} {
    puts "gray bus: $corner corner, func mode, propagated clocks, late arrivals at the first stage D pins"

    foreach {bus launch capture width} {
        lane_i.write_gray lane_i_clk clk_core 6
        lane_i.read_gray clk_core lane_i_clk 6
        lane_q.write_gray lane_q_clk clk_core 6
        lane_q.read_gray clk_core lane_q_clk 6
        ref_window.word_gray tx_clk clk_core 12
    } {
        if {![dict exists $first_stages $bus] || [dict size [dict get $first_stages $bus]] != $width} {
            fail "$bus: [expr {[dict exists $first_stages $bus] ? [dict size [dict get $first_stages $bus]] : 0}] first stages found, not $width"
        }
        set arrivals {}
        set delays {}
        foreach bit [lsort -integer [dict keys [dict get $first_stages $bus]]] {
            set flop [dict get $first_stages $bus $bit]
            set d_pin [sta::find_pin $flop/D]
            if {$d_pin eq "" || $d_pin eq "NULL"} { fail "no D pin on $flop" }

            # the launching register is the start of the worst path from the launch clock
            set path_end [lindex [find_timing_paths -from [get_clocks $launch] -to $d_pin -path_delay max \
                -scenes $corner -group_path_count 1] 0]
            if {$path_end eq ""} { fail "$bus bit $bit: no path from $launch to $flop/D at the $corner corner" }
            # the path's pins run back from the endpoint through the register to the clock port
            set launch_pin ""
            foreach pin [[$path_end path] pins] {
                if {[regexp {/CLK$} [get_full_name $pin]]} { set launch_pin $pin; break }
            }
            if {$launch_pin eq ""} { fail "$bus bit $bit: the path to $flop/D starts at no register clock pin" }

            set clock_arrival [late_arrival $launch_pin $launch $corner {rise} clock]
            set data_arrival [late_arrival $d_pin $launch $corner {rise fall} data]
            set delay [expr {$data_arrival - $clock_arrival}]
            lappend arrivals $data_arrival
            lappend delays $delay
            puts [format "%s %s\[%d\]: %s to %s, clock %.3f ns, data %.3f ns, delay %.3f ns" $corner $bus $bit \
                [get_full_name $launch_pin] $flop/D $clock_arrival $data_arrival $delay]
        }
        set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
        figure $corner.${bus}_spread_ns $spread $limit(spread_ns) "at most"
        figure $corner.${bus}_delay_ns [tcl::mathfunc::max {*}$delays] $limit(delay_ns) under
    }
}

if {[llength $failures]} {
    puts "gray bus: FAIL ([join $failures {, }])"
    exit 1
}
puts "gray bus: PASS"
