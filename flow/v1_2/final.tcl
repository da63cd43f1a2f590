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
puts "lockmon: $renamed nets renamed apart from their cells"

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

write_db $build_dir/9_final.odb
write_def $build_dir/9_final.def
write_verilog -remove_cells $fill_cells $build_dir/9_final.v
