# Compares the wire capacitance of the placement estimate with an extraction of the same routed
# database, over every twentieth signal and clock net, binned by the estimate.
# openroad -exit tools/wire_correlation.tcl, with DATABASE and SPEF set; ESTIMATE=lef takes the
# LEF's Metal3 and Metal5 values, ESTIMATE=flow the flow's scaled values.
source flow/libraries.tcl
source flow/constraints.tcl
read_db $::env(DATABASE)
read_sdc constraints/func.sdc

if {$::env(ESTIMATE) eq "flow"} {
    set_wire_parasitics
} else {
    foreach {name lef_values} $wire_layer_values {
        set_layer_rc -layer $name -resistance [lindex $lef_values 0] -capacitance [lindex $lef_values 1]
    }
    set_wire_rc -signal -layer $wire_rc_layer
    set_wire_rc -clock -layer $clock_wire_rc_layer
}
estimate_parasitics -placement

set sample {}
set index 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[incr index] % 20 == 0} { lappend sample [get_nets [$net getName]] }
}
proc wire_femtofarads {net} { return [expr {[sta::Net_wire_capacitance $net [sta::cmd_scene] max] * 1e15}] }
foreach net $sample { set estimate($net) [wire_femtofarads $net] }
read_spef $::env(SPEF)

puts "estimate (fF)   nets   extracted / estimate"
foreach {low high} {0 5 5 20 20 50 50 100000} {
    set count 0
    set estimated 0.0
    set extracted 0.0
    foreach net $sample {
        if {$estimate($net) <= 0.0 || $estimate($net) < $low || $estimate($net) >= $high} continue
        incr count
        set estimated [expr {$estimated + $estimate($net)}]
        set extracted [expr {$extracted + [wire_femtofarads $net]}]
    }
    if {$count == 0} { error "no net with an estimate from $low to $high fF" }
    puts [format "%5d to %-6d %6d   %.2f" $low $high $count [expr {$extracted / $estimated}]]
}
