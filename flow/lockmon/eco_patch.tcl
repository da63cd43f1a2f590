source flow/lockmon/libraries.tcl
set start_dir $::env(START_DIR)
read_db $start_dir/9_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# names as the database keeps them, with the brackets of bus bits escaped
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc sink_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr count }
    }
    return $count
}

# released state, kept for the routing stage: each cell's place, master, orientation and joins
set start_status [dict create]
set start_gates 0
set start_file [open $build_dir/9_eco_patch.start w]
foreach inst [$block getInsts] {
    set joins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend joins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    puts $start_file [list [$inst getName] [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient] $joins]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    if {[[$inst getMaster] getName] eq $clock_gate_cell} { incr start_gates }
}
close $start_file
puts "lockmon: release 1.0 holds [dict size $start_status] cells and $start_gates clock gates"
remove_fillers

# patch inputs, each the output of a register of the released netlist
proc register_net {name} {
    set net [$::block findNet [db_name $name]]
    if {$net eq "NULL"} { error "no net $name in the released database" }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]]} {
        error "net $name is not driven by a register"
    }
    return $net
}

set port_registers {
    core_rst_n core_reset_core.stage2
    run_start run_ctrl.run_start
    run_active run_ctrl.run_active
    slot_busy resampler.slot_busy
    slot_cycle[0] resampler.slot_cycle[0]
    slot_cycle[1] resampler.slot_cycle[1]
    phase_first remod.phase[0]
    error_valid carrier_loop.error_valid
    request_sync regs.request_crossing.stage2
    ack_toggle regs.ack_toggle
    request_write ring_node.request_write
}
for {set bit 0} {$bit < 16} {incr bit} {
    lappend port_registers error_re\[$bit\] carrier_loop.error_re\[$bit\] error_im\[$bit\] carrier_loop.error_im\[$bit\]
}
for {set bit 0} {$bit < 4} {incr bit} { lappend port_registers dec_index\[$bit\] slicer.dec_index\[$bit\] }
for {set bit 0} {$bit < 8} {incr bit} { lappend port_registers request_addr\[$bit\] ring_node.request_addr\[$bit\] }
for {set bit 0} {$bit < 28} {incr bit} { lappend port_registers request_data\[$bit\] ring_node.request_data\[$bit\] }
set port_nets [dict create]
dict for {port register} $port_registers {
    dict set port_nets $port [register_net $register]
}

# Control inputs fan out across the die, so their new loads are joined to the nearest copy of the net
# once the new cells stand, and they do not pull the cells' places.
set spread_ports {core_rst_n run_start run_active slot_busy slot_cycle[0] slot_cycle[1] phase_first error_valid}

# patch outputs: the remodulator's zero, and the read terms of the register file
set output_nets [dict create suppress remod.suppress]
for {set bit 0} {$bit < 32} {incr bit} { dict set output_nets read_term\[$bit\] lockmon.read_term\[$bit\] }

# the patch's cells, mapped by its own synthesis
source $::env(PATCH_CELLS)
set new_cells {}
set new_flops {}
set inner_nets [dict create]
set tie_loads {}
set clock_loads {}
set tie_nets [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    if {$master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        dict set tie_nets [lindex $pins 1] [expr {$master eq [lindex $tie_high 0] ? "high" : "low"}]
    }
}
proc net_for {reference} {
    if {[string match port:* $reference]} {
        set port [string range $reference 5 end]
        if {[dict exists $::port_nets $port]} { return [dict get $::port_nets $port] }
        if {[dict exists $::output_nets $port]} { set reference [dict get $::output_nets $port] } else {
            error "patch port $port has no net"
        }
    }
    if {![dict exists $::inner_nets $reference]} {
        dict set ::inner_nets $reference [odb::dbNet_create $::block [db_name $reference]]
    }
    return [dict get $::inner_nets $reference]
}

foreach cell $patch_cells {
    lassign $cell name master pins
    if {$master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
    # every register becomes a scan flop, stitched below
    if {$master eq "sg13g2_dfrbpq_1"} { set master sg13g2_sdfrbpq_1 }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    lappend new_cells $inst
    if {$master eq "sg13g2_sdfrbpq_1"} { lappend new_flops $inst }
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        if {$reference in {port:clk_dp port:clk_free}} {
            lappend clock_loads [list $iterm [string range $reference 5 end]]
            continue
        }
        if {[dict exists $tie_nets $reference]} {
            lappend tie_loads [list $iterm [dict get $tie_nets $reference]]
            continue
        }
        $iterm connect [net_for $reference]
    }
}
puts "lockmon: [llength $new_cells] cells of the patch, [llength $new_flops] of them registers"

# the zero of the rotated channel estimates, a gate at each register's data pin
set suppress [net_for port:suppress]
set estimate_registers 0
foreach inst [$block getInsts] {
    if {![regexp {^remod\.(channel|triple)_[0-3]_(re|im)\\\[} [$inst getName]]} continue
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set data [$inst findITerm D]
    set old [$data getNet]
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_nor2b_1] "lockmon.zero_$estimate_registers"]
    set kept [odb::dbNet_create $block "lockmon.zero_$estimate_registers"]
    [$gate findITerm A] connect $suppress
    [$gate findITerm B_N] connect $old
    [$gate findITerm Y] connect $kept
    $data disconnect
    $data connect $kept
    lappend new_cells $gate
    incr estimate_registers
}
if {$estimate_registers != 208} { error "$estimate_registers rotated-estimate registers found, not 208" }

# read terms in front of the read-data register, where the term can be other than zero
set read_bits 0
for {set bit 0} {$bit < 32} {incr bit} {
    set reference lockmon.read_term\[$bit\]
    set alias ""
    foreach pair $patch_aliases {
        if {[lindex $pair 0] eq "port:read_term\[$bit\]"} { set alias [lindex $pair 1] }
    }
    if {$alias ne ""} {
        if {![dict exists $tie_nets $alias] || [dict get $tie_nets $alias] ne "low"} {
            error "read term $bit is tied to $alias"
        }
        continue
    }
    if {![dict exists $inner_nets $reference]} continue
    set register ""
    foreach inst [[$block findNet [db_name regs.ack_data\[$bit\]]] getITerms] {
        if {[$inst isOutputSignal]} { set register [$inst getInst] }
    }
    set data [$register findITerm D]
    set old [$data getNet]
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] "lockmon.read_$bit"]
    set joined [odb::dbNet_create $block "lockmon.read_$bit"]
    [$gate findITerm A] connect $old
    [$gate findITerm B] connect [dict get $inner_nets $reference]
    [$gate findITerm X] connect $joined
    $data disconnect
    $data connect $joined
    lappend new_cells $gate
    incr read_bits
}
if {$read_bits != 24} { error "$read_bits read-data bits take a term, not 24" }
puts "lockmon: $estimate_registers estimate registers zeroed, $read_bits read-data bits joined"

# First places: each new cell at the mean of the released cells and new cells that it joins, over
# nets other than the spread controls, found by repeated averaging from the centre of its released
# neighbours.
set spread_nets {}
foreach port $spread_ports { lappend spread_nets [dict get $port_nets $port] }
lappend spread_nets $suppress
set is_new [dict create]
foreach inst $new_cells { dict set is_new $inst 1 }
set neighbours [dict create]
set anchors [dict create]
foreach inst $new_cells {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $net in $spread_nets} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            if {[dict exists $is_new $peer]} { lappend moving $peer } else { lappend fixed [centre $peer] }
        }
    }
    dict set anchors $inst $fixed
    dict set neighbours $inst $moving
}
set core [$block getCoreArea]
set place [dict create]
foreach inst $new_cells {
    set points [dict get $anchors $inst]
    if {![llength $points]} { set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]] }
    set x 0.0
    set y 0.0
    foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
    dict set place $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set pass 0} {$pass < 40} {incr pass} {
    set next [dict create]
    foreach inst $new_cells {
        set points [dict get $anchors $inst]
        foreach peer [dict get $neighbours $inst] { lappend points [dict get $place $peer] }
        if {![llength $points]} { dict set next $inst [dict get $place $inst]; continue }
        set x 0.0
        set y 0.0
        foreach point $points { set x [expr {$x + [lindex $point 0]}]; set y [expr {$y + [lindex $point 1]}] }
        dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set place $next
}
foreach inst $new_cells {
    lassign [dict get $place $inst] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}

# legalized into free sites, with every released cell held where it stands
proc legalize_new {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] ne "LOCKED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]]} {
            $inst setPlacementStatus [dict get $::start_status [$inst getName]]
        }
    }
}
legalize_new
set moved_far 0
foreach inst $new_cells {
    set shift [distance [$inst getLocation] [lmap value [dict get $place $inst] {expr {round($value)}}]]
    if {$shift > 50 * $dbu} { incr moved_far }
}
puts "lockmon: new cells legalized, $moved_far of them more than 50 um from their first places"

# Copies of a net: the net itself and every net that its buffers drive, through buffers only
proc net_copies {net} {
    set copies [list $net]
    set front [list $net]
    while {[llength $front]} {
        set next {}
        foreach current $front {
            foreach iterm [$current getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} continue
                set out [[$inst findITerm X] getNet]
                if {$out eq "NULL"} continue
                lappend copies $out
                lappend next $out
            }
        }
        set front $next
    }
    return $copies
}

# Each load onto the nearest copy whose driver has room under the fanout limit of 8. A data net with
# no such copy takes the nearest one, and repair buffers it; a clock pin must find room.
set crowded 0
proc join_nearest {iterm copies {limit 7} {strict 1}} {
    set place [centre [$iterm getInst]]
    set best "NULL"
    set best_distance Inf
    set nearest "NULL"
    set nearest_distance Inf
    foreach net $copies {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set length [distance $place [centre [$driver getInst]]]
        if {$length < $nearest_distance} {
            set nearest $net
            set nearest_distance $length
        }
        if {[sink_count $net] > $limit} continue
        if {$length < $best_distance} {
            set best $net
            set best_distance $length
        }
    }
    if {$best eq "NULL" && !$strict && $nearest ne "NULL"} {
        set best $nearest
        set best_distance $nearest_distance
        incr ::crowded
    }
    if {$best eq "NULL"} { error "no copy with room for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $best
    return $best_distance
}

set joined 0
dict for {port net} $port_nets {
    set copies [net_copies $net]
    if {[llength $copies] == 1 && [sink_count $net] < 8} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![dict exists $is_new [$iterm getInst]]} continue
        join_nearest $iterm $copies 7 0
        incr joined
    }
}
puts "lockmon: $joined new loads joined to the nearest copy of their input, $crowded of them beyond the fanout limit"

# clocks: each new register on the nearest leaf of its branch with room, never behind a fine gate
proc branch_leaves {root} {
    set leaves {}
    set front [list $root]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set flops 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^sg13g2_buf_\d+$} $master]} {
                    set out [[$inst findITerm X] getNet]
                    if {$out ne "NULL"} { lappend next $out }
                } elseif {[string match sg13g2_sdf* $master]} {
                    incr flops
                }
            }
            if {$flops} { lappend leaves $net }
        }
        set front $next
    }
    return $leaves
}
set branch_roots [dict create]
foreach {branch gate} {clk_dp root_gate.gate_cell clk_free free_gate.gate_cell} {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} { error "no clock gate $gate" }
    dict set branch_roots $branch [branch_leaves [[$inst findITerm GCLK] getNet]]
}
# A register with no leaf within 150 um that has room takes another. A register-file bit, which is static in
# a run, moves beside the nearest leaf with room up to 400 um away. Any other register, and a group of
# them, gets a leaf buffer of its own, cloned beside the nearest leaf buffer whose input has room and
# driven from that input, so that the branch keeps its depth and the ECO adds no clock level.
set leaf_reach [expr {150 * $dbu}]
set move_reach [expr {400 * $dbu}]
set clock_reach 0
set relocated 0
set relocated_far 0
set far [dict create]
proc nearest_leaf {branch place} {
    set best "NULL"
    set best_distance Inf
    foreach net [dict get $::branch_roots $branch] {
        if {[sink_count $net] > 7} continue
        set length [distance $place [centre [[driver_of $net] getInst]]]
        if {$length < $best_distance} { set best $net; set best_distance $length }
    }
    return [list $best $best_distance]
}
foreach load $clock_loads {
    lassign $load iterm branch
    set inst [$iterm getInst]
    lassign [nearest_leaf $branch [centre $inst]] best best_distance
    if {$best ne "NULL" && $best_distance <= $leaf_reach} {
        $iterm connect $best
        set clock_reach [expr {max($clock_reach, $best_distance)}]
    } elseif {$best ne "NULL" && $branch eq "clk_free" && $best_distance <= $move_reach} {
        $iterm connect $best
        lassign [[[driver_of $best] getInst] getLocation] x y
        $inst setLocation $x [expr {$y + 2 * [[$inst getMaster] getHeight]}]
        incr relocated
        set relocated_far [expr {max($relocated_far, $best_distance)}]
    } else {
        dict lappend far $branch $iterm
    }
}
set leaf_clones 0
dict for {branch pins} $far {
    while {[llength $pins]} {
        set seed_place [centre [[lindex $pins 0] getInst]]
        set group {}
        set rest {}
        foreach iterm $pins {
            if {[llength $group] < 7 && [distance $seed_place [centre [$iterm getInst]]] <= $leaf_reach} {
                lappend group $iterm
            } else {
                lappend rest $iterm
            }
        }
        set pins $rest
        set source "NULL"
        set source_distance Inf
        foreach net [dict get $branch_roots $branch] {
            set leaf_buffer [[driver_of $net] getInst]
            if {[sink_count [[$leaf_buffer findITerm A] getNet]] > 7} continue
            set length [distance $seed_place [centre $leaf_buffer]]
            if {$length < $source_distance} { set source $leaf_buffer; set source_distance $length }
        }
        if {$source eq "NULL"} { error "no leaf buffer of $branch with room on its input" }
        set clone [odb::dbInst_create $block [$source getMaster] "lockmon.clock_leaf_$leaf_clones"]
        set leaf [odb::dbNet_create $block "lockmon.clock_leaf_$leaf_clones"]
        $leaf setSigType CLOCK
        [$clone findITerm A] connect [[$source findITerm A] getNet]
        [$clone findITerm X] connect $leaf
        foreach iterm $group { $iterm connect $leaf }
        lassign [$source getLocation] x y
        $clone setLocation $x $y
        $clone setPlacementStatus PLACED
        lappend new_cells $clone
        dict set is_new $clone 1
        puts [format "lockmon: leaf buffer %d for %d registers of %s, beside %s, %.1f um from them" $leaf_clones \
            [llength $group] $branch [$source getName] [expr {double($source_distance) / $dbu}]]
        incr leaf_clones
    }
}
puts [format "lockmon: %d registers clocked, %d on leaves within %.1f um, %d moved beside a leaf (up to %.1f um), %d leaf buffers added" \
    [llength $clock_loads] [expr {[llength $clock_loads] - $relocated - [tcl::mathop::+ 0 {*}[lmap {branch pins} $far {llength $pins}]]}] \
    [expr {double($clock_reach) / $dbu}] $relocated [expr {double($relocated_far) / $dbu}] $leaf_clones]
if {$relocated || $leaf_clones} { legalize_new }

# ties: each tied pin on the nearest tie cell of its value, which then drives four pins at most
set tie_cells [dict create high {} low {}]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq [lindex $tie_high 0]} { dict lappend tie_cells high [[$inst findITerm L_HI] getNet] }
    if {$master eq [lindex $tie_low 0]} { dict lappend tie_cells low [[$inst findITerm L_LO] getNet] }
}
foreach load $tie_loads {
    lassign $load iterm value
    join_nearest $iterm [dict get $tie_cells $value] 3
}
puts "lockmon: [llength $tie_loads] tied pins on existing tie cells"

# scan enable from the nearest copy of the port's net
set scan_enable_copies [net_copies [$block findNet $scan_enable_port]]
foreach inst $new_flops {
    join_nearest [$inst findITerm SCE] $scan_enable_copies
}

# Scan: the new registers go into the core chains by a stitching table. Each chain is brought to its
# balanced length, and its share of the new registers is placed after the member nearest their centre,
# never after a synchronizer's first stage and never at the chain's end.
set listing [open $start_dir/scan_chains.txt r]
set chains [dict create]
set domains [dict create]
while {[gets $listing line] >= 0} {
    # names keep their escaped brackets, so the line is split as text and not read as a list
    lassign [regexp -all -inline {\S+} $line] bit position name domain
    dict lappend chains $bit $name
    dict set domains $bit $domain
}
close $listing
set core_bits {}
set core_length 0
dict for {bit members} $chains {
    if {[dict get $domains $bit] ne "core"} continue
    lappend core_bits $bit
    incr core_length [llength $members]
}
set total [expr {$core_length + [llength $new_flops]}]
set chain_count [llength $core_bits]
# the longest chains now take the smaller share, so that the lengths end within one of each other
set by_length [lsort -integer -index 1 [lmap bit $core_bits {list $bit [llength [dict get $chains $bit]]}]]
set share [dict create]
set index 0
foreach entry $by_length {
    lassign $entry bit length
    set target [expr {$total / $chain_count + ($index < $total % $chain_count)}]
    dict set share $bit [expr {$target - $length}]
    if {[dict get $share $bit] < 0} { error "chain $bit already holds $length, more than its balanced $target" }
    incr index
}
if {[tcl::mathop::+ {*}[dict values $share]] != [llength $new_flops]} { error "stitching table does not add up" }

# each new register to the chain with room whose members lie nearest, nearest pairs first
set member_places [dict create]
foreach bit $core_bits {
    dict set member_places $bit [lmap name [dict get $chains $bit] {centre [$block findInst $name]}]
}
set pairs {}
foreach inst $new_flops {
    set place [centre $inst]
    foreach bit $core_bits {
        set nearest Inf
        foreach point [dict get $member_places $bit] { set nearest [expr {min($nearest, [distance $place $point])}] }
        lappend pairs [list $nearest $bit $inst]
    }
}
set assigned [dict create]
set table [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair length bit inst
    if {[dict exists $assigned $inst] || [dict get $share $bit] == 0} continue
    dict set assigned $inst $bit
    dict lappend table $bit $inst
    dict incr share $bit -1
}
if {[dict size $assigned] != [llength $new_flops]} { error "[expr {[llength $new_flops] - [dict size $assigned]}] new registers left out of the chains" }

set stitch_report {}
dict for {bit members} $table {
    set names [dict get $chains $bit]
    set x 0.0
    set y 0.0
    foreach inst $members { lassign [centre $inst] px py; set x [expr {$x + $px}]; set y [expr {$y + $py}] }
    set middle [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    set best -1
    set best_distance Inf
    for {set position 0} {$position < [llength $names] - 1} {incr position} {
        set name [lindex $names $position]
        if {[regexp {\.stage1(\$.*)?$} $name]} continue
        set length [distance $middle [lindex [dict get $member_places $bit] $position]]
        if {$length < $best_distance} {
            set best $position
            set best_distance $length
        }
    }
    # the new registers in order of a nearest-neighbour path from the member they follow
    set ordered {}
    set from [lindex [dict get $member_places $bit] $best]
    set left $members
    while {[llength $left]} {
        set pick 0
        set pick_distance Inf
        set index 0
        foreach inst $left {
            set length [distance $from [centre $inst]]
            if {$length < $pick_distance} { set pick $index; set pick_distance $length }
            incr index
        }
        set inst [lindex $left $pick]
        lappend ordered $inst
        set from [centre $inst]
        set left [lreplace $left $pick $pick]
    }
    # the next member's scan input now comes from the last new register
    set next [$block findInst [lindex $names [expr {$best + 1}]]]
    set link [[$next findITerm SCD] getNet]
    foreach inst $ordered {
        [$inst findITerm SCD] connect $link
        set link [[$inst findITerm Q] getNet]
    }
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $link
    dict set chains $bit [concat [lrange $names 0 $best] [lmap inst $ordered {$inst getName}] [lrange $names [expr {$best + 1}] end]]
    lappend stitch_report [format "chain %2d: %d new after %s (position %d)" $bit [llength $ordered] [lindex $names $best] $best]
}
set listing [open $build_dir/scan_chains.txt w]
foreach bit [lsort -integer [dict keys $chains]] {
    set position 0
    foreach name [dict get $chains $bit] {
        puts $listing "$bit $position $name [dict get $domains $bit]"
        incr position
    }
}
close $listing
foreach line $stitch_report { puts "lockmon: $line" }
set lengths [lmap bit $core_bits {llength [dict get $chains $bit]}]
puts "lockmon: core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers"

# every new cell placed and every pin of it joined
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is not joined" }
    }
}
global_connect

# no clock gate beyond release 1.0's
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} { incr gates }
}
if {$gates != $start_gates} { error "the database holds $gates clock gates, release 1.0 $start_gates" }

write_db $build_dir/9_eco_patch.odb
