# an object query in an SDC that finds nothing is an error, not a warning
proc read_checked_sdc {path} {
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        if {[info commands ::sta::unchecked_$command] eq ""} {
            rename ::sta::$command ::sta::unchecked_$command
            proc ::sta::$command {args} [string map [list COMMAND $command] {
                set found [::sta::unchecked_COMMAND {*}$args]
                if {![llength $found] && "-quiet" ni $args} { error "COMMAND $args matches nothing" }
                return $found
            }]
            namespace eval :: [list namespace import -force ::sta::$command]
        }
    }
    read_sdc $path
}

# every endpoint constrained and clocked, no loop
proc check_constrained {mode} {
    foreach check {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks} {
        if {![check_setup -verbose $check]} { error "check_setup $check fails in $mode mode" }
    }
    puts "constraints: $mode mode, every endpoint constrained"
}

# layer and wire values for estimates and repair, scaled to the extraction
proc set_wire_parasitics {} {
    foreach {name lef_values} $::wire_layer_values {
        lassign $lef_values lef_resistance lef_capacitance
        set resistance [expr {$::wire_resistance_scale * $lef_resistance}]
        set capacitance [expr {$::wire_capacitance_scale * $lef_capacitance}]
        set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
        set values($name) [list -resistance $resistance -capacitance $capacitance]
    }
    set_wire_rc -signal {*}$values($::wire_rc_layer)
    set_wire_rc -clock {*}$values($::clock_wire_rc_layer)
    set_max_transition $::repair_max_transition [current_design]
}
