source flow/libraries.tcl
read_db $::env(INPUT).odb
set block [ord::get_db_block]

# A new net that bears the name of its driving cell makes the written netlist unreadable (Yosys:
# "Cannot add cell ... a signal with the same name"), so such nets take a suffix.
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "v1_2: $renamed nets renamed apart from their cells"

# every supply pin on its net, fill included
global_connect
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
if {[llength $floating]} { error "[llength $floating] supply pins unconnected, first [lindex $floating 0]" }

# the ECO's changes against release 1.1, fill aside
set start [dict create]
set file [open $::env(RELEASED_STATE) r]
while {[gets $file line] >= 0} {
    if {[lindex $line 2] ni $fill_cells} { dict set start [lindex $line 0] [lrange $line 1 2] }
}
close $file
set added 0
set resized 0
set moved 0
set present [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start $name]} { incr added; continue }
    lassign [dict get $start $name] location master
    if {$master ne [[$inst getMaster] getName]} { incr resized }
    if {$location ne [$inst getLocation]} { incr moved }
}
set removed [expr {[dict size $start] - ([dict size $present] - $added)}]
puts "v1_2: against release 1.1, $added cells added, $removed removed, $resized resized, $moved moved"

write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog -remove_cells $fill_cells $build_dir/9_final.v
