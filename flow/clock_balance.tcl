# flip-flop clock pins below a clock gate, through clock buffers and further gates
proc branch_clock_pins {gate_name} {
    set block [ord::get_db_block]
    set pins {}
    set pending [list [[[$block findInst $gate_name] findITerm GCLK] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf_|s?lgcp)} $master]} {
                foreach output [$inst getITerms] {
                    if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pins [$inst getName]/CLK
            }
        }
    }
    return $pins
}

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

# latest propagated clk_core arrival over a list of clock pins, in ns
proc latest_clock_arrival {pins} {
    sta::find_timing_cmd 1
    set latest 0.0
    foreach name $pins {
        set vertex [lindex [[sta::find_pin $name] vertices] 0]
        set paths [$vertex path_iterator rise max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {clk_core \^ \(clock prop\)} [$path tag]]} {
                set latest [expr {max($latest, [$path arrival] * 1e9)}]
            }
        }
        $paths finish
    }
    return $latest
}

# the builder's delay buffers in the single chain through the free gate, nearest the flip-flops last
proc free_branch_delay_buffers {} {
    set block [ord::get_db_block]
    set gate [$block findInst free_gate.gate_cell]
    set chain {}
    set net [[$gate findITerm CLK] getNet]
    while {[llength [$net getITerms]] == 2} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || $driver eq ""} break
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        if {[string match delaybuf_* [$inst getName]]} { lappend chain [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    set net [[$gate findITerm GCLK] getNet]
    while {1} {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [string match delaybuf_* [[$iterm getInst] getName]]} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} break
        set load [lindex $loads 0]
        lappend chain [$load getName]
        set net [[$load findITerm X] getNet]
        if {[llength [$net getITerms]] != 2} break
    }
    return $chain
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
