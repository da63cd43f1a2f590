source flow/libraries.tcl
set_thread_count $::env(MEASURE_THREADS)
source flow/constraints.tcl
source $::env(MEASURE_LIMITS)

proc fail {message} {
    puts "FAIL $message"
    puts "idle power: FAIL"
    exit 1
}

# each run's window and verdict, from the bench log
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

# final netlist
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

set parasitics $::env(MEASURE_PARASITICS)
if {$parasitics eq "placement"} {
    set_wire_parasitics
    estimate_parasitics -placement
    puts "parasitics: estimated from placement, not extracted"
} elseif {[file exists $parasitics]} {
    read_spef $parasitics
    puts "parasitics: $parasitics"
} else {
    fail "no parasitics $parasitics"
}

# flip-flop outputs and ports that take their activity from the dump
set targets [open $work/targets w]
set flop_count 0
set flop_pins {}
foreach cell [all_registers -cells] {
    if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend pins [get_property $pin lib_pin_name]
        lappend flop_pins $pin
    }
    puts $targets "flop [get_full_name $cell] [join $pins]"
    incr flop_count
}
foreach port [get_ports *] {
    if {[get_property $port direction] eq "input"} { puts $targets "port [get_full_name $port]" }
}
close $targets

# std-cell power of each run, macros taken out
set macro_count [llength [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *]]
set power [dict create]
foreach window {load idle} {
    lassign [dict get $windows $window] start end
    set dump $::env(MEASURE_DUMP_[string toupper $window])
    if {[catch {exec python3 tests/idle_power/activity.py --vcd $dump --scope $::env(MEASURE_SCOPE) \
            --start-ns $start --end-ns $end --targets $work/targets --out $work/$window.vcd} result]} {
        fail "$window: $result"
    }
    puts $result
    read_vcd -scope bluestem_pcc $work/$window.vcd

    set annotated 0
    foreach pin $flop_pins {
        if {[lindex [get_property $pin activity] 2] eq "vcd"} { incr annotated }
    }
    set fraction [expr {100.0 * $annotated / [llength $flop_pins]}]
    puts [format "FIGURE %s_annotated_flop_pct %.1f  of %d flip-flop outputs, at least %.1f" $window $fraction \
        [llength $flop_pins] $limit(annotated_flop_pct)]
    if {$fraction < $limit(annotated_flop_pct)} { fail "$window: only [format %.1f $fraction]% of the flip-flop outputs annotated" }

    sta::redirect_string_begin
    report_power -scene slow -format json -digits 6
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
puts "idle power: slow corner, standard cells only, the $macro_count SRAM macros left out"

set ratio [expr {100.0 * [dict get $power idle cells] / [dict get $power load cells]}]
if {$ratio > $limit(idle_ratio_pct)} {
    puts [format "FIGURE idle_ratio_pct %.2f  above %.1f, FAIL" $ratio $limit(idle_ratio_pct)]
    puts "idle power: FAIL"
    exit 1
}
puts [format "FIGURE idle_ratio_pct %.2f  at most %.1f" $ratio $limit(idle_ratio_pct)]
puts "idle power: PASS"
