source flow/config.tcl
set_thread_count $::env(MEASURE_THREADS)
source flow/constraints.tcl
source $::env(MEASURE_LIMITS)

proc fail {message} {
    puts "FAIL $message"
    puts "idle power: FAIL"
    exit 1
}

# each run's window, its dump and its verdict, from the log of the simulation of the final netlist
proc bench_window {log window} {
    if {![file exists $log]} { fail "no bench log $log" }
    set file [open $log]
    set text [read $file]
    close $file
    if {![regexp "POWER_WINDOW $window start_ns (\\S+) end_ns (\\S+)" $text -> start end]} {
        fail "$log: no $window window"
    }
    foreach problem {broken "cut short" "never opened"} {
        if {[string first "POWER_WINDOW $problem" $text] >= 0} { fail "$log: window $problem" }
    }
    if {![regexp "POWER_WINDOW dump closed at $end ns" $text]} { fail "$log: no dump closed at $end ns" }
    if {![regexp -line {^BENCH PASS$} $text] || [regexp {BENCH FAIL|%Error|Assertion failed} $text]} {
        fail "$log: the bench run did not pass"
    }
    return [list $start $end]
}

set work $::env(MEASURE_WORK)
file mkdir $work
set windows [dict create]
foreach window {load idle} {
    dict set windows $window [bench_window $::env(MEASURE_LOG_[string toupper $window]) $window]
}

# Typical corner with sign-off's Liberty for power, the flow scripts' copy of the kit's views, so that
# the full-load figure reads on the same scale as sign-off's. The macros' views are the kit's.
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {![file exists $cell_lib]} { fail "no Liberty $cell_lib" }
read_liberty $cell_lib
foreach lib [lrange $libs(typ) 1 end] { read_liberty $lib }
if {![file exists $::env(MEASURE_DATABASE)]} { fail "no database $::env(MEASURE_DATABASE)" }
read_db $::env(MEASURE_DATABASE)
set ::clock_tree_built 1
read_checked_sdc constraints/func.sdc

# the bench's clocks, which are those of both runs; the SDC times the lanes and tx_clk faster
set bench_periods {clk_core 8.51 lane_i_clk 20.0 lane_q_clk 20.0 tx_clk 40.0 ring_clk 50.0}
dict for {clock period} $bench_periods {
    create_clock -name $clock -period $period [get_ports $clock]
}
set_propagated_clock [all_clocks]
puts "idle power: both runs at clk_core 8.51 ns, lane_i_clk and lane_q_clk 20.0 ns, tx_clk 40.0 ns, ring_clk 50.0 ns"

# The build holds the slow corner's extraction, whose capacitance unit carries the 1.12 scale of that
# corner. The typical corner takes the nominal values, so the unit is set back to 1 pF in a copy.
set parasitics $::env(MEASURE_PARASITICS)
if {![file exists $parasitics]} { fail "no parasitics $parasitics" }
set file [open $parasitics]
set text [read $file]
close $file
if {[regsub {\*C_UNIT 1\.12 PF} $text {*C_UNIT 1 PF} text] != 1} { fail "$parasitics: no capacitance unit of 1.12 pF" }
set file [open $work/nominal.spef w]
puts -nonewline $file $text
close $file
unset text
read_spef $work/nominal.spef
puts "parasitics: $parasitics, capacitance scale 1.12 taken out"

# every net with its pins and ports
set targets [open $work/targets w]
set net_pins [dict create]
set net_inputs [dict create]
foreach net [get_nets *] {
    set name [get_full_name $net]
    set pins [lsearch -all -inline -exact -not [get_pins -quiet -of_objects $net] NULL]
    set ports [lsearch -all -inline -exact -not [get_ports -quiet -of_objects $net] NULL]
    if {![llength $pins] && ![llength $ports]} continue
    set inputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} { lappend inputs $port }
    }
    dict set net_pins $name $pins
    dict set net_inputs $name $inputs
    puts $targets "net $name [join [concat [lmap pin $pins {get_full_name $pin}] [lmap port $ports {get_full_name $port}]]]"
}
close $targets

# standard-cell pins that must take their activity from the simulation
set cell_pins {}
foreach instance [get_cells -filter "ref_name !~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -quiet -of_objects $instance] {
        if {[$pin net] ne "NULL"} { lappend cell_pins $pin }
    }
}

# std-cell power of each run, macros taken out
set macro_count [llength [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]]
set power [dict create]
foreach window {load idle} {
    lassign [dict get $windows $window] start end
    set dump $::env(MEASURE_DUMP_[string toupper $window])
    if {[catch {exec python3 tests/idle_power/activity.py --vcd $dump --scope $::env(MEASURE_SCOPE) \
            --start $start --end $end --targets $work/targets --out $work/$window.activity} result]} {
        fail "$window: $result"
    }
    puts $result

    # each net's transitions and high time over the window, on all its pins
    set file [open $work/$window.activity]
    set activity [dict create]
    foreach line [split [read $file] "\n"] {
        if {$line eq ""} continue
        if {![regexp {^(\S+) (\d+) ([.0-9]+)$} $line -> name count duty]} {
            fail "$work/$window.activity: line not understood: $line"
        }
        dict set activity $name [list $count $duty]
    }
    close $file
    set seconds [expr {($end - $start) * 1e-9}]
    dict for {name pins} $net_pins {
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] count duty
            set density [expr {$count / $seconds}]
            foreach pin $pins { sta::set_power_pin_activity $pin $density $duty }
            foreach port [dict get $net_inputs $name] { sta::set_power_input_port_activity $port $density $duty }
        } else {
            foreach pin $pins { sta::unset_power_pin_activity $pin }
        }
    }

    set annotated 0
    foreach pin $cell_pins {
        if {[lindex [get_property $pin activity] 2] eq "user"} { incr annotated }
    }
    set fraction [expr {100.0 * $annotated / [llength $cell_pins]}]
    puts [format "FIGURE %s_annotated_pin_pct %.2f  of %d standard-cell pins, at least %.1f" $window $fraction \
        [llength $cell_pins] $limit(annotated_pin_pct)]
    if {$fraction < $limit(annotated_pin_pct)} {
        fail "$window: only [format %.2f $fraction]% of the standard-cell pins annotated"
    }

    sta::redirect_string_begin
    report_power -format json -digits 6
    set report [sta::redirect_string_end]
    foreach group {Sequential Combinational Clock Macro Total} {
        set pattern [format {"%s": \{[^\}]*"total": ([-+.0-9eE]+)} $group]
        if {![regexp $pattern $report -> watts]} {
            fail "$window: no $group row in the power report"
        }
        dict set power $window $group $watts
    }
    set cells [expr {[dict get $power $window Total] - [dict get $power $window Macro]}]
    dict set power $window cells $cells
    puts [format "%s: %.3f us, sequential %.3f mW, combinational %.3f mW, clock %.3f mW, macros %.3f mW (left out)" \
        $window [expr {($end - $start) / 1000.0}] [expr {1e3 * [dict get $power $window Sequential]}] \
        [expr {1e3 * [dict get $power $window Combinational]}] [expr {1e3 * [dict get $power $window Clock]}] \
        [expr {1e3 * [dict get $power $window Macro]}]]
    puts [format "FIGURE %s_cell_power_mw %.3f" $window [expr {1e3 * $cells}]]
}
puts "idle power: typical corner, standard cells only, the $macro_count SRAM macros left out"

set ratio [expr {100.0 * [dict get $power idle cells] / [dict get $power load cells]}]
if {$ratio > $limit(idle_ratio_pct)} {
    puts [format "FIGURE idle_ratio_pct %.2f  above %.1f, FAIL" $ratio $limit(idle_ratio_pct)]
    puts "idle power: FAIL"
    exit 1
}
puts [format "FIGURE idle_ratio_pct %.2f  at most %.1f" $ratio $limit(idle_ratio_pct)]
puts "idle power: PASS"
