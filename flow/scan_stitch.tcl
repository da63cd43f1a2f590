source flow/config.tcl
source constraints/scan_ports.tcl

read_db $build_dir/5_gpl.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# scan flops by clock domain
set port_domains {clk_core core lane_i_clk lane_i lane_q_clk lane_q tx_clk tx ring_clk ring}
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $port_domains $port]} { error "[$inst getName] is clocked from '$port', not from a clock port" }
    dict lappend flops [dict get $port_domains $port] $inst
    dict set domain_of [$inst getName] [dict get $port_domains $port]
}
foreach domain [dict keys $flops] {
    if {![dict exists $scan_chain_domains $domain]} { error "domain $domain has no scan chain" }
    set needed [expr {([llength [dict get $flops $domain]] + $scan_chain_max_length - 1) / $scan_chain_max_length}]
    set ports [llength [dict get $scan_chain_domains $domain]]
    if {$ports != $needed} {
        error "domain $domain has [llength [dict get $flops $domain]] flops for $ports chains, needs $needed"
    }
}

# second stage of a synchronizer, the one flop whose data input the first stage reaches within a few cells
proc second_stage {first} {
    set found {}
    set nets [list [[$first findITerm Q] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                    if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    set found [lsort -unique $found]
    if {[llength $found] != 1} {
        error "synchronizer [$first getName] reaches [llength $found] flops, not one second stage"
    }
    return [lindex $found 0]
}

# synchronizers, by the stage1 and stage2 flops of pcc_sync and pcc_reset_sync
set second_of {}
set seconds {}
dict for {domain members} $flops {
    foreach inst $members {
        if {![regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix]} continue
        set second [second_stage $inst]
        if {[string first $prefix.stage2 [$second getName]] != 0} {
            error "synchronizer [$inst getName] reaches [$second getName], not its own stage2"
        }
        if {[dict get $domain_of [$second getName]] ne $domain} {
            error "synchronizer [$inst getName] ends in [$second getName] of another domain"
        }
        dict set second_of [$inst getName] $second
        dict set seconds [$second getName] 1
    }
}
puts "scan stitch: [dict size $second_of] synchronizers"

proc port_named {block name bit} {
    foreach candidate [list "$name\[$bit\]" "$name\\\[$bit\\\]"] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL"} { return $bterm }
    }
    error "no port $name\[$bit\]"
}
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc drives_port {inst} {
    set net [[$inst findITerm Q] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}

# nearest-neighbour path over part of a chain, from a point
proc nearest_path {units x y} {
    set ordered {}
    while {[llength $units]} {
        set best 0
        set best_distance Inf
        set index 0
        foreach unit $units {
            set distance [expr {abs([lindex $unit 1] - $x) + abs([lindex $unit 2] - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set unit [lindex $units $best]
        set units [lreplace $units $best $best]
        lappend ordered $unit
        lassign [lrange $unit 1 2] x y
    }
    return $ordered
}

# chains by domain. Units sorted by angle about the pins are cut into chains of equal length, the
# westmost on the lowest bit as the pins run. A unit is a flop, or both stages of a synchronizer, so
# a pair that would overrun its chain waits for the next single flop.
set chains {}
foreach {domain bits} $scan_chain_domains {
    if {![dict exists $flops $domain]} { error "no scan flops in domain $domain" }
    set pin_x 0.0
    set pin_y 0.0
    foreach bit $bits {
        foreach name {scan_in scan_out} {
            lassign [centre [[port_named $block $name $bit] getBBox]] x y
            set pin_x [expr {$pin_x + $x / (2.0 * [llength $bits])}]
            set pin_y [expr {$pin_y + $y / (2.0 * [llength $bits])}]
        }
    }

    set units {}
    foreach inst [dict get $flops $domain] {
        if {[dict exists $seconds [$inst getName]]} continue
        lassign [centre [$inst getBBox]] x y
        set members [list $inst]
        if {[dict exists $second_of [$inst getName]]} { lappend members [dict get $second_of [$inst getName]] }
        lappend units [list [expr {atan2($y - $pin_y, $x - $pin_x)}] $x $y {*}$members]
    }
    set units [lsort -real -decreasing -index 0 $units]

    set total [llength [dict get $flops $domain]]
    set count [llength $bits]
    foreach bit $bits {
        set target [expr {$total / $count + ([lsearch $bits $bit] < $total % $count)}]
        set chain {}
        set length 0
        while {$length < $target && [llength $units]} {
            set index 0
            while {$index < [llength $units] && $length + [llength [lindex $units $index]] - 3 > $target} { incr index }
            if {$index == [llength $units]} { set index 0 }
            lappend chain [lindex $units $index]
            incr length [expr {[llength [lindex $units $index]] - 3}]
            set units [lreplace $units $index $index]
        }

        # out over the counter-clockwise half from scan_in, which lies west of scan_out, and back over the other
        set chain [lsort -real -decreasing -index 0 $chain]
        set half [expr {[llength $chain] / 2}]
        lassign [centre [[port_named $block scan_in $bit] getBBox]] in_x in_y
        lassign [centre [[port_named $block scan_out $bit] getBBox]] out_x out_y
        set ordered [concat [nearest_path [lrange $chain 0 [expr {$half - 1}]] $in_x $in_y] \
            [lreverse [nearest_path [lrange $chain $half end] $out_x $out_y]]]

        # no chain ends on a flop that drives an output port, which would short scan_out to that port
        set index [expr {[llength $ordered] - 1}]
        while {$index > 0 && [drives_port [lindex $ordered $index end]]} { incr index -1 }
        set ordered [concat [lreplace $ordered $index $index] [list [lindex $ordered $index]]]

        set members {}
        foreach unit $ordered { lappend members {*}[lrange $unit 3 end] }
        dict set chains $bit [list $domain $members]
    }
    if {[llength $units]} { error "[llength $units] flops of domain $domain left over" }
}

# stitching, scan_in to SCD, Q to the next SCD, the last Q to scan_out
set released {}
set listing [open $build_dir/scan_chains.txt w]
foreach bit [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $bit] domain members
    set scan_in [port_named $block scan_in $bit]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $net
    }
    lassign [centre [$scan_in getBBox]] from_x from_y
    set wire 0.0
    set position 0
    foreach inst $members {
        set scd [$inst findITerm SCD]
        if {[$scd getNet] ne "NULL"} {
            lappend released [[$scd getNet] getName]
            $scd disconnect
        }
        $scd connect $net
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            set q_net [odb::dbNet_create $block "[$inst getName]_scan"]
            $q connect $q_net
        }
        set net [$q getNet]
        lassign [centre [$inst getBBox]] x y
        set wire [expr {$wire + abs($x - $from_x) + abs($y - $from_y)}]
        lassign [list $x $y] from_x from_y
        puts $listing "$bit $position [$inst getName] $domain"
        incr position
    }

    # scan_out leaves its tie cell for the last flop
    set scan_out [port_named $block scan_out $bit]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        set others 0
        foreach iterm [$old getITerms] {
            if {[[[$iterm getInst] getMaster] getName] ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} { incr others }
        }
        if {$others == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $net
    lassign [centre [$scan_out getBBox]] x y
    set wire [expr {$wire + abs($x - $from_x) + abs($y - $from_y)}]
    puts [format "scan stitch: chain %2d, %-6s %4d flops, %6.0f um" $bit $domain $position [expr {$wire / $dbu}]]
}
close $listing

# scan_en buffers left driving nothing once the scan data inputs have moved
set removed 0
set pending [lsort -unique $released]
while {[llength $pending]} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads || $driver eq ""} continue
    set inst [$driver getInst]
    if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} { lappend pending [$input getName] }
}
puts "scan stitch: $removed unloaded scan_en buffers removed"

write_db $build_dir/5_stitch.odb
