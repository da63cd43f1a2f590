source flow/config.tcl
set_thread_count $thread_count

# Standard cells from the Liberty that sign-off reads (revision 0.1.3), so that repair here works
# against the same delays as the judgement and leaves release 1.0's paths alone. The kit's slower
# revision 0.1.4, on which release 1.0's own stages ran, is reported apart.
define_corners slow fast
set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
foreach corner {slow fast} {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[dict get $cell_views $corner].lib
    foreach lib [lrange $libs($corner) 1 end] { read_liberty -corner $corner $lib }
}
