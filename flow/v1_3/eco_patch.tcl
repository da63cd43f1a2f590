source flow/libraries.tcl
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

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [regexp {^sg13g2_(sdf|df|dlh|dll|slgcp|lgcp)} [$master getName]]}]
}

proc is_tie {inst} {
    return [expr {[[$inst getMaster] getName] in [list [lindex $::tie_high 0] [lindex $::tie_low 0]]}]
}

# release 1.2's cells and nets as they stand, for the routing stage and the counts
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
puts "v1_3: release 1.2 holds [dict size $start_status] cells and $start_gates clock gates"
remove_fillers

# the changed registers and the cells of their new cones (flow/v1_3/patch_cones.py)
source $::env(PATCH_CELLS)
set patch_driver [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    foreach {pin reference} $pins {
        if {$pin in {Q X Y L_HI L_LO}} { dict set patch_driver $reference $cell }
    }
}
set tie_nets [dict create]
foreach cell $patch_cells {
    lassign $cell name master pins
    if {$master eq [lindex $tie_high 0]} { dict set tie_nets [lindex $pins 1] high }
    if {$master eq [lindex $tie_low 0]} { dict set tie_nets [lindex $pins 1] low }
}

# The clock of a register in the database, traced up through the tree's buffers to a clock gate or a
# clock port, and the same for the patch's mapping. A changed register must keep its clock branch.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return port:[$bterm getName] }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {$master eq $::clock_gate_cell} { return [$source getName] }
        if {![regexp {^sg13g2_(buf|inv)_\d+$} $master]} { return "$master [$source getName]" }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

set kept_registers [dict create]
set new_registers {}
set register_data [dict create]
foreach register $patch_registers {
    lassign $register output name master clock pins
    set net [$block findNet [db_name $output]]
    if {$net eq "NULL"} { lappend new_registers $register; continue }
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![is_register [$driver getInst]]} { error "$output is not a register output in release 1.2" }
    set inst [$driver getInst]
    set root [clock_root $inst]
    if {$root ne $clock} { error "[$inst getName] is clocked from '$root' in release 1.2, and from '$clock' in the patch" }
    dict set kept_registers $output $inst
    foreach {pin reference} $pins {
        if {$pin eq "D"} { dict set register_data $output $reference }
    }
}
puts "v1_3: [dict size $kept_registers] changed registers kept, [llength $new_registers] new"

# release 1.2's cells that feed the changed registers and nothing else
set endpoint_pins [dict create]
foreach inst [dict values $kept_registers] { dict set endpoint_pins [$inst findITerm D] 1 }
set cone [dict create]
set front [lmap iterm [dict keys $endpoint_pins] {$iterm getNet}]
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {$net eq "NULL" || [$net isSpecial]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[dict exists $cone $inst] || [is_register $inst] || [is_tie $inst]} continue
        dict set cone $inst 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend next [$iterm getNet] }
        }
    }
    set front $next
}
set shared 1
while {$shared} {
    set shared 0
    foreach inst [dict keys $cone] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {$load eq $iterm || [dict exists $endpoint_pins $load] || [dict exists $cone [$load getInst]]} continue
                dict unset cone $inst
                set shared 1
                break
            }
            if {![dict exists $cone $inst]} break
        }
    }
}
set removed_names [lsort [lmap inst [dict keys $cone] {$inst getName}]]
set removed_nets [dict create]
foreach inst [dict keys $cone] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { dict set removed_nets [[$iterm getNet] getName] 1 }
    }
    odb::dbInst_destroy $inst
}
set dropped_nets 0
foreach name [dict keys $removed_nets] {
    set net [$block findNet [db_name $name]]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped_nets
    }
}
foreach register [dict values $kept_registers] { [$register findITerm D] disconnect }
set file [open $build_dir/9_eco_patch.removed w]
foreach name $removed_names { puts $file $name }
close $file
puts "v1_3: [llength $removed_names] cells of the changed cones removed, $dropped_nets of their nets left without pins"

# The patch's references: a port, a register output or a macro output of release 1.2, or a net of the
# new cones, which takes the release's prefix.
set old_nets [dict create]
proc net_for {reference} {
    if {[string match port:* $reference]} {
        set bterm [$::block findBTerm [string range $reference 5 end]]
        if {$bterm eq "NULL"} { error "no port [string range $reference 5 end] in release 1.2" }
        set net [$bterm getNet]
        dict set ::old_nets [$net getName] $net
        return $net
    }
    if {[dict exists $::patch_driver $reference] || [dict exists $::new_outputs $reference]} {
        if {![dict exists $::inner_nets $reference]} {
            set name [expr {[dict exists $::new_outputs $reference] ? $reference : "v1_3.$reference"}]
            dict set ::inner_nets $reference [odb::dbNet_create $::block [db_name $name]]
        }
        return [dict get $::inner_nets $reference]
    }
    set net [$::block findNet [db_name $reference]]
    if {$net eq "NULL"} { error "patch input $reference is not a net of release 1.2" }
    set driver [driver_of $net]
    if {$driver eq "NULL" || !([is_register [$driver getInst]] || [[[$driver getInst] getMaster] isBlock])} {
        error "patch input $reference is not driven by a register or macro in release 1.2"
    }
    dict set ::old_nets [$net getName] $net
    return $net
}
set inner_nets [dict create]
set new_outputs [dict create]
foreach register $new_registers { dict set new_outputs [lindex $register 0] 1 }

set new_cells {}
set new_flops {}
set tie_loads {}
set clock_loads {}
proc add_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} { error "cell $name could not be made" }
    lappend ::new_cells $inst
    foreach {pin reference} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        if {[dict exists $::tie_nets $reference]} {
            lappend ::tie_loads [list $iterm [dict get $::tie_nets $reference]]
        } else {
            $iterm connect [net_for $reference]
        }
    }
    return $inst
}
foreach cell $patch_cells {
    lassign $cell name master pins
    if {$master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
    add_cell v1_3.$name $master $pins
}

# every new register becomes a scan flop on its branch, stitched below
set branches [dict create root_gate.gate_cell clk_dp free_gate.gate_cell clk_free]
foreach register $new_registers {
    lassign $register output name master clock pins
    if {$master ne "sg13g2_dfrbpq_1"} { error "new register $output maps to $master" }
    if {![dict exists $branches $clock]} { error "new register $output is clocked from $clock" }
    set inst [add_cell $name sg13g2_sdfrbpq_1 $pins]
    [$inst findITerm Q] connect [net_for $output]
    lappend clock_loads [list [$inst findITerm CLK] [dict get $branches $clock]]
    lappend new_flops $inst
}
dict for {output register} $kept_registers {
    set reference [dict get $register_data $output]
    if {[dict exists $tie_nets $reference]} { error "$output takes a constant" }
    [$register findITerm D] connect [net_for $reference]
}
puts "v1_3: [llength $new_cells] cells of the patch, [llength $new_flops] of them new registers"

# First places: each new cell at the mean of the cells that it joins, found by repeated averaging from
# the centre of its released neighbours. Nets with more than 16 loads, such as resets and run
# controls, spread over the block and say nothing of where a cell belongs.
set is_new [dict create]
foreach inst $new_cells { dict set is_new $inst 1 }
set neighbours [dict create]
set anchors [dict create]
foreach inst $new_cells {
    set fixed {}
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [sink_count $net] > 16} continue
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

# legalized into free sites, with every cell of release 1.2 held where it stands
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
set shift_worst 0
set shifted 0
foreach inst $new_cells {
    set shift [distance [$inst getLocation] [lmap value [dict get $place $inst] {expr {round($value)}}]]
    set shift_worst [expr {max($shift_worst, $shift)}]
    if {$shift > 20 * $dbu} { incr shifted }
}
puts [format "v1_3: new cells legalized, %d more than 20 um from their first places, the farthest %.1f um" $shifted \
    [expr {double($shift_worst) / $dbu}]]

# copies of a net: the net and every net that its buffers drive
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

# each load onto the nearest copy whose driver has room under the fanout limit of 8, else the nearest
proc join_nearest {iterm copies {limit 7}} {
    set place [centre [$iterm getInst]]
    set best "NULL"
    set best_distance Inf
    set nearest "NULL"
    set nearest_distance Inf
    foreach net $copies {
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set length [distance $place [centre [$driver getInst]]]
        if {$length < $nearest_distance} { set nearest $net; set nearest_distance $length }
        if {[sink_count $net] > $limit} continue
        if {$length < $best_distance} { set best $net; set best_distance $length }
    }
    if {$best eq "NULL"} { set best $nearest }
    if {$best eq "NULL"} { error "no copy for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $best
}

# new loads on the database's nets, the changed registers' data pins among them, each on the nearest copy
set new_loads [dict create]
foreach inst $new_cells { dict set new_loads $inst 1 }
foreach inst [dict values $kept_registers] { dict set new_loads $inst 1 }
set joined 0
dict for {name net} $old_nets {
    set copies [net_copies $net]
    if {[llength $copies] == 1} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || ![dict exists $new_loads [$iterm getInst]]} continue
        if {[$iterm getInst] in [dict values $kept_registers] && [[$iterm getMTerm] getName] ne "D"} continue
        join_nearest $iterm $copies
        incr joined
    }
}
puts "v1_3: $joined new loads joined to the nearest copy of their input"

# clocks: each new register on the nearest leaf of its branch with room, or on a leaf buffer cloned
# beside the nearest leaf buffer whose input has room, so that the branch keeps its depth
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
set leaf_reach [expr {150 * $dbu}]
set leaf_clones 0
foreach load $clock_loads {
    lassign $load iterm branch
    set inst [$iterm getInst]
    set place [centre $inst]
    set best "NULL"
    set best_distance Inf
    foreach net [dict get $branch_roots $branch] {
        if {[sink_count $net] > 7} continue
        set length [distance $place [centre [[driver_of $net] getInst]]]
        if {$length < $best_distance} { set best $net; set best_distance $length }
    }
    if {$best ne "NULL" && $best_distance <= $leaf_reach} {
        $iterm connect $best
        puts [format "v1_3: %s on leaf %s, %.1f um away" [$inst getName] [$best getName] [expr {double($best_distance) / $dbu}]]
        continue
    }
    set source "NULL"
    set source_distance Inf
    foreach net [dict get $branch_roots $branch] {
        set leaf_buffer [[driver_of $net] getInst]
        if {[sink_count [[$leaf_buffer findITerm A] getNet]] > 7} continue
        set length [distance $place [centre $leaf_buffer]]
        if {$length < $source_distance} { set source $leaf_buffer; set source_distance $length }
    }
    if {$source eq "NULL"} { error "no leaf buffer of $branch with room on its input" }
    set clone [odb::dbInst_create $block [$source getMaster] "v1_3.clock_leaf_$leaf_clones"]
    # the net takes a suffix, since a net named as a cell reads back wrongly from a parasitics file
    set leaf [odb::dbNet_create $block "v1_3.clock_leaf_${leaf_clones}_net"]
    $leaf setSigType CLOCK
    [$clone findITerm A] connect [[$source findITerm A] getNet]
    [$clone findITerm X] connect $leaf
    $iterm connect $leaf
    lassign $place x y
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    lappend new_cells $clone
    dict set is_new $clone 1
    puts [format "v1_3: leaf buffer %d for %s, driven beside %s, %.1f um away" $leaf_clones [$inst getName] \
        [$source getName] [expr {double($source_distance) / $dbu}]]
    incr leaf_clones
}
if {$leaf_clones} { legalize_new }

# ties: each tied pin on the nearest tie cell of its value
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
puts "v1_3: [llength $tie_loads] tied pins on existing tie cells"

# scan enable from the nearest copy of the port's net
set scan_enable_copies [net_copies [$block findNet $scan_enable_port]]
foreach inst $new_flops { join_nearest [$inst findITerm SCE] $scan_enable_copies }

# Scan: each new register joins the shortest core chain, after the member nearest it, never after a
# synchronizer's first stage and never at the chain's end.
set listing [open $start_dir/scan_chains.txt r]
set chains [dict create]
set domains [dict create]
while {[gets $listing line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] bit position name domain
    dict lappend chains $bit $name
    dict set domains $bit $domain
}
close $listing
set core_bits {}
foreach bit [dict keys $chains] {
    if {[dict get $domains $bit] eq "core"} { lappend core_bits $bit }
}
set stitch_report {}
foreach inst $new_flops {
    set by_length [lsort -integer -index 1 [lmap bit $core_bits {list $bit [llength [dict get $chains $bit]]}]]
    set shortest [lindex $by_length 0 1]
    if {$shortest >= $scan_chain_max_length} { error "no core chain has room for [$inst getName]" }
    set place [centre $inst]
    set best_bit ""
    set best -1
    set best_distance Inf
    foreach entry $by_length {
        lassign $entry bit length
        if {$length != $shortest} continue
        set names [dict get $chains $bit]
        for {set position 0} {$position < [llength $names] - 1} {incr position} {
            set name [lindex $names $position]
            if {[regexp {\.stage1(\$.*)?$} $name]} continue
            set length [distance $place [centre [$block findInst $name]]]
            if {$length < $best_distance} { set best_bit $bit; set best $position; set best_distance $length }
        }
    }
    set names [dict get $chains $best_bit]
    set next [$block findInst [lindex $names [expr {$best + 1}]]]
    set link [[$next findITerm SCD] getNet]
    [$inst findITerm SCD] connect $link
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
    dict set chains $best_bit [linsert $names [expr {$best + 1}] [$inst getName]]
    lappend stitch_report [format "chain %2d: %s after %s (position %d), %.1f um away" $best_bit [$inst getName] \
        [lindex $names $best] $best [expr {double($best_distance) / $dbu}]]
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
foreach line $stitch_report { puts "v1_3: $line" }
set lengths [lmap bit $core_bits {llength [dict get $chains $bit]}]
puts "v1_3: core chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] registers"

# every new cell placed and every pin of it joined
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { error "[$inst getName]/[[$iterm getMTerm] getName] is not joined" }
    }
}
foreach register [dict values $kept_registers] {
    if {[[$register findITerm D] getNet] eq "NULL"} { error "[$register getName]/D is not joined" }
}
global_connect

# no clock gate beyond release 1.2's
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell} { incr gates }
}
if {$gates != $start_gates} { error "the database holds $gates clock gates, release 1.2 $start_gates" }

write_db $build_dir/9_eco_patch.odb
