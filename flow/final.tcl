source flow/libraries.tcl
read_db $build_dir/9_eco.odb

# every supply pin on its net, fill included
global_connect
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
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

