source flow/libraries.tcl
set input $::env(INPUT)
set output $::env(OUTPUT)
read_db $input.odb
set block [ord::get_db_block]

# Nets to route again: those of new and changed cells, and those that lost a removed cell's pin. The
# reference is the state that the wires were routed for.
proc cell_state {inst} {
    set joins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend joins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] $joins]
}
set routed [dict create]
set file [open $::env(ROUTED_STATE) r]
while {[gets $file line] >= 0} { dict set routed [lindex $line 0] [lrange $line 1 end] }
close $file

set touched [dict create]
proc touch {name} {
    set net [$::block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] $net }
}
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    set state [cell_state $inst]
    if {[dict exists $routed $name] && [dict get $routed $name] eq $state} continue
    foreach {pin net} [lindex $state 3] { if {$net ne ""} { touch $net } }
    if {[dict exists $routed $name]} {
        foreach {pin net} [lindex [dict get $routed $name] 3] { if {$net ne ""} { touch $net } }
    }
}
dict for {name state} $routed {
    if {[dict exists $present $name]} continue
    foreach {pin net} [lindex $state 3] { if {$net ne ""} { touch $net } }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "v1_2: [dict size $touched] nets of [llength [$block getNets]] to route again"

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -congestion_report_file $output.congestion.rpt
filler_placement $fill_cells
global_connect
set_routing_layers -signal $signal_layers
detailed_route -output_drc $output.drc -verbose 1

# diodes for the nets that the new routing lengthened
if {[check_antennas -report_file $output.first.antenna]} {
    remove_fillers
    # only the diodes move in legalization
    set held [dict create]
    foreach inst [$block getInsts] {
        dict set held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
    repair_antennas $diode_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_placement
    dict for {inst status} $held { $inst setPlacementStatus $status }
    filler_placement $fill_cells
    global_connect
    detailed_route -output_drc $output.drc -verbose 1
}
check_antennas -report_file $output.antenna

# the state that these wires were routed for, for the next round
set file [open $output.state w]
foreach inst [$block getInsts] { puts $file [list [$inst getName] {*}[cell_state $inst]] }
close $file
write_db $output.odb
