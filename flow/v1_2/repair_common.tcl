source flow/libraries.tcl
source flow/constraints.tcl
source flow/reports.tcl
set input $::env(INPUT)
set output $::env(OUTPUT)
set extraction $::env(EXTRACTION)
read_db $input.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc
set_wire_parasitics
set_dont_use [get_lib_cells $repair_dont_use]

set_routing_layers -signal $signal_layers -clock $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers

# release 1.1's cells
set released [dict create]
set file [open $::env(RELEASED_STATE) r]
while {[gets $file line] >= 0} { dict set released [lindex $line 0] [lindex $line 2] }
close $file

# A released cell keeps its origin. One that repair made wider keeps its new size only where the wider
# cell fits there among the released cells, and goes back to its old size otherwise.
proc row_spans {} {
    set spans [dict create]
    foreach inst [$::block getInsts] {
        if {![dict exists $::released [$inst getName]]} continue
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    return $spans
}
proc hold_origins {label} {
    set spans [row_spans]
    set core [$::block getCoreArea]
    set kept 0
    set undone 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::released $name]} continue
        set old [dict get $::released $name]
        set master [$inst getMaster]
        if {[$master getName] eq $old} continue
        set box [$inst getBBox]
        set fits [expr {[$box xMax] <= [$core xMax]}]
        foreach span [dict get $spans [$box yMin]] {
            lassign $span low high other
            if {$other ne $inst && $low < [$box xMax] && $high > [$box xMin]} { set fits 0; break }
        }
        if {$fits} { incr kept; continue }
        $inst swapMaster [[ord::get_db] findMaster $old]
        incr undone
    }
    puts "v1_2: $label: $kept released cells resized in place, $undone sizes undone for want of room"
}

# The margin covers the new nets' placement estimates against their routing, and sign-off's typical
# corner, which this session does not time.
set v1_2_setup_margin 0.05

