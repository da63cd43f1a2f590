source flow/config.tcl
set_thread_count $thread_count
source flow/constraints.tcl

set view $::env(VIEW)
set views_dir $build_dir/views
file mkdir $views_dir

# one corner a session, so that a view never mixes the delays of two corners
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib $libs($corner) { read_liberty $lib }
read_db $build_dir/9_final.odb

switch $view {
    lef {
        write_abstract_lef -bloat_occupied_layers $views_dir/$design_top.lef
    }
    spef {
        # the extraction rules hold one corner
        define_process_corner -ext_model_index 0 nominal
        extract_parasitics -ext_model_file $rcx_rules
        set spef $views_dir/$design_top.spef
        write_spef $spef.written

        # the date of writing is replaced by the epoch, so that one database always gives the same view
        set written [open $spef.written]
        set view [open $spef.new w]
        fconfigure $written -translation binary
        fconfigure $view -translation binary
        set dated 0
        for {set line_number 1} {$line_number <= 20 && [gets $written line] >= 0} {incr line_number} {
            if {[string match {\*DATE *} $line]} {
                puts $view {*DATE "00:00:00 Thursday January 01, 1970"}
                set dated 1
                break
            }
            puts $view $line
        }
        if {!$dated} { error "no *DATE line in the header of $spef.written" }
        fcopy $written $view
        close $written
        close $view
        file rename -force $spef.new $spef
        file delete $spef.written
    }
    liberty {
        # the slow and fast views on their corners' parasitics, the typical one on the nominal extraction
        if {$corner in {slow fast}} {
            read_spef $build_dir/9_final.$corner.spef
        } else {
            read_spef $views_dir/$design_top.spef
        }
        set ::clock_tree_built 1
        read_checked_sdc constraints/func.sdc
        set_propagated_clock [all_clocks]
        write_timing_model -library_name ${design_top}_$corner $views_dir/${design_top}_$corner.lib
    }
    sdc {
        set mode $::env(MODE)
        set ::clock_tree_built 1
        read_checked_sdc constraints/$mode.sdc
        write_sdc -no_timestamp $views_dir/${design_top}_$mode.sdc
    }
    default {
        error "unknown view $view"
    }
}
