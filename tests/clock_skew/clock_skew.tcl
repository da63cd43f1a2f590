source flow/libraries.tcl
set_thread_count $::env(MEASURE_THREADS)
source flow/constraints.tcl
source $::env(MEASURE_LIMITS)

proc fail {message} {
    puts "FAIL $message"
    puts "clock skew: FAIL"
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

set parasitics $::env(MEASURE_PARASITICS)
if {$parasitics eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
    puts "parasitics: $parasitics"
} else {
    fail "no parasitics $parasitics"
}
sta::find_timing_cmd 1

# sinks of one clock tree, found by walking the database from the port through buffers,
# inverters and clock gates; antenna diodes are passed over. each sink is {pin branch}, the
# branch being the first gate met on the way.
set block [ord::get_db_block]

proc tree_sinks {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { fail "clock port $port has no net" }
    set sinks {}
    set stray {}
    set pending [list [list [$bterm getNet] ""]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net branch
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [string map {\\[ [ \\] ]} [$inst getName]]/[[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_antenna} $master]} {
                continue
            } elseif {[[$inst getMaster] isBlock]} {
                lappend sinks [list $pin macro]
            } elseif {[regexp {^sg13g2_s?df} $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} { lappend stray $pin; continue }
                lappend sinks [list $pin $branch]
            } elseif {[regexp {^sg13g2_s?lgcp} $master]} {
                if {[[$iterm getMTerm] getName] ne "CLK"} { lappend stray $pin; continue }
                set next $branch
                if {$next eq ""} { set next [$inst getName] }
                lappend pending [list [[$inst findITerm GCLK] getNet] $next]
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate\w+)_} $master]} {
                foreach out [$inst getITerms] {
                    if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                        lappend pending [list [$out getNet] $branch]
                    }
                }
            } else {
                lappend stray $pin
            }
        }
    }
    return [list $sinks $stray]
}

# late rise arrival of the clock at a pin at the slow corner, edge time included
proc slow_arrival {pin_name clock} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} { fail "pin $pin_name not in the timing graph" }
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ slow \^max (\S+) \^ \(clock prop\)} [$path tag] -> path_clock]} continue
        if {$path_clock ne $clock} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$found eq "" || $time > $found} { set found $time }
    }
    $paths finish
    if {$found eq ""} { fail "no propagated $clock arrival at $pin_name" }
    return $found
}

proc spread {label arrivals} {
    set sorted [lsort -real -index 1 $arrivals]
    lassign [lindex $sorted 0] early_pin early
    lassign [lindex $sorted end] late_pin late
    puts [format "%s: %d clock pins, earliest %.3f ns at %s, latest %.3f ns at %s" $label [llength $arrivals] \
        $early $early_pin $late $late_pin]
    return [list [expr {$late - $early}] $late]
}

set failures {}
proc figure {name value {bound ""}} {
    set line [format "FIGURE %s %.3f" $name $value]
    if {$bound ne ""} {
        if {$value > $bound} {
            append line [format "  above %.3f, FAIL" $bound]
            lappend ::failures $name
        } else {
            append line [format "  at most %.3f" $bound]
        }
    }
    puts $line
}

puts "clock skew: slow corner, func mode, propagated clocks, late arrivals at flip-flop clock pins"

# clk_core, gated and ungated flip-flops together
lassign [tree_sinks clk_core] sinks stray
set all {}
set branch_arrivals [dict create]
set macro_arrivals {}
foreach sink $sinks {
    lassign $sink pin branch
    set time [slow_arrival $pin clk_core]
    if {$branch eq "macro"} { lappend macro_arrivals [list $pin $time]; continue }
    lappend all [list $pin $time]
    dict lappend branch_arrivals $branch [list $pin $time]
}
if {[llength $stray]} { fail "clk_core reaches [llength $stray] pins that are no clock pins, first [lindex $stray 0]" }
if {![dict exists $branch_arrivals root_gate.gate_cell] || ![dict exists $branch_arrivals free_gate.gate_cell]} {
    fail "clk_core branches found: [dict keys $branch_arrivals], not root_gate and free_gate"
}
lassign [spread "clk_core" $all] skew insertion
figure core_skew_ns $skew $limit(core_skew_ns)
figure core_insertion_ns $insertion $limit(core_insertion_ns)
foreach {branch name} {root_gate.gate_cell gated free_gate.gate_cell ungated} {
    lassign [spread "clk_core $name" [dict get $branch_arrivals $branch]] skew insertion
    figure core_${name}_skew_ns $skew
    figure core_${name}_insertion_ns $insertion
}
foreach gate {root_gate.gate_cell free_gate.gate_cell} {
    puts [format "%s: clock at CLK %.3f ns, at GCLK %.3f ns" $gate [slow_arrival $gate/CLK clk_core] \
        [slow_arrival $gate/GCLK clk_core]]
}
set other [dict remove $branch_arrivals root_gate.gate_cell free_gate.gate_cell]
if {[dict size $other]} { fail "clk_core flip-flops outside both root gates: [dict keys $other]" }
if {[llength $macro_arrivals]} {
    lassign [spread "clk_core macros" $macro_arrivals] skew insertion
    figure core_macro_insertion_ns $insertion
}

# lane clocks, bounded; tx_clk and ring_clk, reported only
foreach clock {lane_i_clk lane_q_clk tx_clk ring_clk} {
    lassign [tree_sinks $clock] sinks stray
    if {[llength $stray]} { fail "$clock reaches [llength $stray] pins that are no clock pins, first [lindex $stray 0]" }
    set flops {}
    set macros {}
    foreach sink $sinks {
        lassign $sink pin branch
        set time [slow_arrival $pin $clock]
        if {$branch eq "macro"} { lappend macros [list $pin $time] } else { lappend flops [list $pin $time] }
    }
    if {![llength $flops]} { fail "$clock reaches no flip-flop" }
    lassign [spread $clock $flops] skew insertion
    set skew_bound [expr {[info exists limit(${clock}_skew_ns)] ? $limit(${clock}_skew_ns) : ""}]
    set insertion_bound [expr {[info exists limit(${clock}_insertion_ns)] ? $limit(${clock}_insertion_ns) : ""}]
    figure ${clock}_skew_ns $skew $skew_bound
    figure ${clock}_insertion_ns $insertion $insertion_bound
    if {[llength $macros]} {
        lassign [spread "$clock macros" $macros] skew insertion
        figure ${clock}_macro_insertion_ns $insertion
    }
}
puts "tx_clk and ring_clk have no bound of their own in the specification; macros are reported apart from the flip-flops"

if {[llength $failures]} {
    puts "clock skew: FAIL ([join $failures {, }])"
    exit 1
}
puts "clock skew: PASS"
