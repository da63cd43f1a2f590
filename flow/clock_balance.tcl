# The builder buffers clk_core on its way to the two root gates, which stand beside the pin (two buf_16
# levels, 0.29 ns of r20's 2.85 ns insertion, the same for every flip-flop). The tree buffers between the
# pin and a gate come off, so that the pin drives the gate itself. The free branch's delay buffers stay
# for the balancing below.
proc remove_root_buffers {gate_name} {
    set block [ord::get_db_block]
    set buffers {}
    set net [[[$block findInst $gate_name] findITerm CLK] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set inst [$driver getInst]
        if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        lappend buffers [$inst getName]
        set net [[$inst findITerm A] getNet]
    }
    if {![llength $buffers]} { error "no tree buffer between the clock pin and $gate_name" }
    puts "clock tree: [join $buffers {, }] taken out ahead of $gate_name"
    # a named list only, since remove_buffers with no argument takes out every buffer
    remove_buffers {*}$buffers
}

# clk_core flip-flop clock pins, each with the tree cells above it, the first at the port
proc core_clock_sinks {} {
    set block [ord::get_db_block]
    set sinks {}
    set pending [list [list [[$block findBTerm clk_core] getNet] {}]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net chain
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf_|s?lgcp)} $master]} {
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [list [$output getNet] [concat $chain [list [$inst getName]]]]
                    }
                }
            } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [list [$inst getName]/CLK $chain]
            }
        }
    }
    return $sinks
}

# latest propagated clk_core rise arrival at a pin, in ns
proc clock_arrival {name} {
    set pin [sta::find_pin [string map {\\[ [ \\] ]} $name]]
    if {$pin eq "NULL" || $pin eq ""} { error "clock pin $name not in the timing graph" }
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {clk_core \^ \(clock prop\)} [$path tag]]} {
            set time [expr {[$path arrival] * 1e9}]
            if {$latest eq "" || $time > $latest} { set latest $time }
        }
    }
    $paths finish
    if {$latest eq ""} { error "no clk_core arrival at $name" }
    return $latest
}

# a buffer of the given master on a clock net, driving the listed loads from its own net
proc insert_clock_buffer {net loads master_name name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set buffer_net [odb::dbNet_create $block "${name}_net"]
    $buffer_net setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $buffer_net
    }
    foreach pin [$buffer getITerms] {
        switch [[$pin getMTerm] getIoType] {
            INPUT { $pin connect $net }
            OUTPUT { $pin connect $buffer_net }
        }
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# A kit clock gate has the drive of a size-1 cell, and with the two root trees on its output it took
# 0.545 ns (r25, gated root). A buffer beside it carries the load instead.
proc buffer_gate_output {gate_name master_name} {
    set block [ord::get_db_block]
    set gate [$block findInst $gate_name]
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} { lappend loads $iterm }
    }
    lassign [$gate getLocation] x y
    set name "clkbuf_gate_[regsub -all {\W} $gate_name _]"
    insert_clock_buffer $net $loads $master_name $name [expr {$x + [[$gate getMaster] getWidth]}] $y
    puts "clock tree: $name drives the [llength $loads] loads of $gate_name"
}

# Gated and ungated flip-flops are balanced together. The builder pads each branch to its deepest
# clock gate, by its own delay model, and the timer then found most flip-flops 0.2 to 0.6 ns later
# than the earliest ones (r25: 2.31 to 2.93 ns). A pad above the latest flip-flops comes off where
# every leaf below it can still be brought within the skew target of the new latest arrival by pads
# of its own, which are added in front of the early leaves once no pad can come off.
proc balance_core_tree {skew_target pad_cell pad_delay} {
    set block [ord::get_db_block]
    set removed 0
    set padded 0
    for {set pass 0} {$pass < 60} {incr pass} {
        estimate_parasitics -placement
        sta::find_timing_cmd 1
        set sinks [core_clock_sinks]
        set arrival [dict create]
        set leaf_times [dict create]
        set latest 0.0
        set earliest 1e9
        foreach sink $sinks {
            lassign $sink pin chain
            set time [clock_arrival $pin]
            dict set arrival $pin $time
            dict lappend leaf_times [lindex $chain end] $time
            set latest [expr {max($latest, $time)}]
            set earliest [expr {min($earliest, $time)}]
        }
        puts [format "clock tree: pass %d, flip-flops %.3f to %.3f ns, skew %.3f ns" $pass $earliest $latest \
            [expr {$latest - $earliest}]]
        set by_time [lsort -real -decreasing -index 1 [lmap {pin time} $arrival {list $pin $time}]]

        # the pads above the latest flip-flops, smallest cone first
        set cones [dict create]
        set cone_leaves [dict create]
        foreach sink $sinks {
            lassign $sink pin chain
            foreach cell $chain {
                if {![string match delaybuf_* $cell]} continue
                dict lappend cones $cell $pin
                dict set cone_leaves $cell [lindex $chain end] 1
            }
        }
        set candidates {}
        dict for {cell pins} $cones {
            set times [lmap pin $pins {dict get $arrival $pin}]
            set cone_latest [tcl::mathfunc::max {*}$times]
            if {$cone_latest < $latest - 0.05} continue
            set saving [expr {[clock_arrival $cell/X] - [clock_arrival $cell/A]}]
            lappend candidates [list $cell [llength $pins] $cone_latest $saving]
        }
        set accepted {}
        set touched [dict create]
        foreach candidate [lsort -integer -index 1 $candidates] {
            lassign $candidate cell count cone_latest saving
            set pins [dict get $cones $cell]
            set overlap 0
            foreach pin $pins { if {[dict exists $touched $pin]} { set overlap 1; break } }
            if {$overlap} continue

            # latest arrival once the cone is earlier by the pad's delay
            set members [dict create]
            foreach pin $pins { dict set members $pin 1 }
            set outside_latest 0.0
            foreach entry $by_time {
                if {![dict exists $members [lindex $entry 0]]} { set outside_latest [lindex $entry 1]; break }
            }
            set new_latest [expr {max($outside_latest, $cone_latest - $saving)}]

            # every leaf below must still fit the window with pads of its own
            set floor [expr {$new_latest - $skew_target}]
            set fits 1
            foreach leaf [dict keys [dict get $cone_leaves $cell]] {
                set times [dict get $leaf_times $leaf]
                set low [expr {[tcl::mathfunc::min {*}$times] - $saving}]
                set high [expr {[tcl::mathfunc::max {*}$times] - $saving}]
                if {$low >= $floor} continue
                set pads [expr {int(ceil(($floor - $low) / $pad_delay))}]
                if {$high + $pads * $pad_delay > $new_latest} { set fits 0; break }
            }
            if {!$fits} continue
            lappend accepted $cell
            foreach pin $pins { dict set touched $pin 1 }
        }
        if {[llength $accepted]} {
            # a named list only, since remove_buffers with no argument takes out every buffer
            remove_buffers {*}$accepted
            incr removed [llength $accepted]
            continue
        }

        # no pad can come off: the early leaves get one each, while the skew is above the target
        if {$latest - $earliest <= $skew_target || $padded >= 400} break
        set added 0
        dict for {cell times} $leaf_times {
            if {[tcl::mathfunc::min {*}$times] >= $latest - $skew_target} continue
            if {[tcl::mathfunc::max {*}$times] + $pad_delay > $latest} continue
            set inst [$block findInst $cell]
            set input [expr {[string match *lgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
            set iterm [$inst findITerm $input]
            lassign [$inst getLocation] x y
            insert_clock_buffer [$iterm getNet] [list $iterm] $pad_cell "clkpad_$padded" $x $y
            incr padded
            incr added
        }
        if {!$added} break
    }
    puts "clock tree: $removed pads taken out, $padded added in front of early leaves"
}

# The builder holds each leaf cluster to the fanout limit, but lets the root buffer of a small gated
# tree drive every cluster itself (r13: 29 root buffers with 16 or 32 loads). Such loads are split by
# location into groups of at most the limit, in columns across x and runs along y, and each group is
# driven by a buffer of its own at the group's centre. A root that then drives more groups than the
# limit is split again on the next pass.
proc split_clock_fanout {limit buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set wide {}
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "OUTPUT" || [$iterm getNet] eq "NULL"} continue
                set loads {}
                foreach load [[$iterm getNet] getITerms] {
                    if {[[$load getMTerm] getIoType] eq "INPUT"} { lappend loads $load }
                }
                if {[llength $loads] > $limit} { lappend wide [$iterm getNet] $loads }
            }
        }
        if {![llength $wide]} break
        foreach {net loads} $wide {
            set placed {}
            foreach load $loads {
                lassign [[$load getInst] getLocation] x y
                lappend placed [list $x $y $load]
            }
            set groups [expr {int(ceil([llength $loads] / double($limit)))}]
            set columns [expr {int(ceil(sqrt($groups)))}]
            set per_column [expr {int(ceil([llength $placed] / double($columns)))}]
            set placed [lsort -integer -index 0 $placed]
            for {set first 0} {$first < [llength $placed]} {incr first $per_column} {
                set column [lsort -integer -index 1 [lrange $placed $first [expr {$first + $per_column - 1}]]]
                for {set start 0} {$start < [llength $column]} {incr start $limit} {
                    set group [lrange $column $start [expr {$start + $limit - 1}]]
                    set sum_x 0
                    set sum_y 0
                    foreach member $group {
                        incr sum_x [lindex $member 0]
                        incr sum_y [lindex $member 1]
                    }
                    set name "clkbuf_split_${added}"
                    set buffer [odb::dbInst_create $block $master $name]
                    set group_net [odb::dbNet_create $block "${name}_net"]
                    $group_net setSigType CLOCK
                    foreach member $group {
                        set load [lindex $member 2]
                        $load disconnect
                        $load connect $group_net
                    }
                    foreach buffer_pin [$buffer getITerms] {
                        switch [[$buffer_pin getMTerm] getIoType] {
                            INPUT { $buffer_pin connect $net }
                            OUTPUT { $buffer_pin connect $group_net }
                        }
                    }
                    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
                    $buffer setPlacementStatus PLACED
                    incr added
                }
            }
        }
    }
    puts "clock tree: $added buffers added to keep every clock buffer within a fanout of $limit"
    return $added
}
