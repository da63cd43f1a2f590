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
