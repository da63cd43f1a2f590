source flow/config.tcl

# a violation whose key stands in the pending list (signoff/pending unless PENDING_LIST names another)
# is reported as a listed miss and fails nothing
set violations {}
set listed_misses {}
set pending_keys {}
set pending_path [expr {[info exists ::env(PENDING_LIST)] ? $::env(PENDING_LIST) : "signoff/pending"}]
if {[file readable $pending_path]} {
    foreach line [split [read [open $pending_path]] "\n"] {
        if {[regexp {^([^\s:#]+)\s} $line -> key]} { lappend pending_keys $key }
    }
}
proc violation {text {key ""}} {
    if {$key ne "" && $key in $::pending_keys} {
        lappend ::listed_misses $text
        puts "listed miss ($key): $text"
        return
    }
    lappend ::violations $text
    puts "violation: $text"
}

# inputs
foreach name {SCAN_DATABASE PLACED_DATABASE} {
    if {![info exists ::env($name)]} { error "$name is not set" }
    if {![file readable $::env($name)]} { error "$name: cannot read $::env($name)" }
}

proc open_block {path} {
    set db [odb::dbDatabase_create]
    if {[file extension $path] eq ".def"} {
        odb::read_lef $db $::tech_lef
        odb::read_lef $db $::cell_lef
        foreach lef $::macro_lefs { odb::read_lef $db $lef }
        odb::read_def [$db getTech] $path
    } else {
        odb::read_db $db $path
    }
    if {[$db getChip] eq "NULL"} { error "$path holds no design" }
    return [[$db getChip] getBlock]
}
set scan_block [open_block $::env(SCAN_DATABASE)]
set block [open_block $::env(PLACED_DATABASE)]
set dbu [$block getDbUnitsPerMicron]

# starting utilization, after scan replacement and before buffering
set cell_area 0.0
foreach inst [$scan_block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$scan_block getCoreArea]
set utilization [expr {100.0 * $cell_area / (double([$core dx]) * [$core dy])}]
puts [format "utilization: %.2f%% against %.1f%%" $utilization [expr {100.0 * $target_utilization}]]
if {abs($utilization - 100.0 * $target_utilization) > 0.5} {
    violation [format "starting utilization %.2f%% is not within 0.5 points of %.1f%%" \
        $utilization [expr {100.0 * $target_utilization}]]
}

# outline, 3:2 landscape
foreach {label box tolerance} [list die [$block getDieArea] 0.005 core [$block getCoreArea] 0.05] {
    set aspect [expr {double([$box dx]) / [$box dy]}]
    puts [format "outline: %s %.2f x %.2f um, aspect %.3f" $label \
        [expr {[$box dx] / double($dbu)}] [expr {[$box dy] / double($dbu)}] $aspect]
    if {abs($aspect - 1.5) > $tolerance} { violation [format "%s aspect %.3f is not 3:2 landscape" $label $aspect] }
}

# macros, orientations and keep-outs
set reference {}
set capture {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        RM_IHPSG13_2P_512x32_c2_bm_bist { lappend reference $inst }
        RM_IHPSG13_1P_512x32_c2_bm_bist { lappend capture $inst }
    }
}
if {[llength $reference] != 4} { violation "[llength $reference] reference macros, not 4" }
if {[llength $capture] != 2} { violation "[llength $capture] capture macros, not 2" }

set core [$block getCoreArea]
set rows_y {}
foreach inst $reference { lappend rows_y [[$inst getBBox] yMin] }
set upper_y [tcl::mathfunc::max 0 {*}$rows_y]
foreach inst $reference {
    set expected [expr {[[$inst getBBox] yMin] == $upper_y ? "R0" : "MX"}]
    if {[$inst getOrient] ne $expected} { violation "[$inst getName] is [$inst getOrient], not $expected" }
}
foreach inst $capture {
    if {[$inst getOrient] ne "MX"} { violation "[$inst getName] is [$inst getOrient], not MX" }
    if {[[$inst getBBox] yMin] != [$core yMin]} { violation "[$inst getName] is not on the south edge" }
}
if {[llength $reference] && [$core yMax] - ($upper_y + [[[lindex $reference 0] getMaster] getHeight]) > 4 * $dbu} {
    violation "the reference macros are not on the north edge"
}

set halo [expr {round($macro_halo * $dbu)}]
foreach macro [concat $reference $capture] {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
            violation "row [$row getName] lies within $macro_halo um of [$macro getName]"
            break
        }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell_box [$inst getBBox]
        if {[$cell_box xMin] < $x1 && $x0 < [$cell_box xMax] && [$cell_box yMin] < $y1 && $y0 < [$cell_box yMax]} {
            violation "[$inst getName] lies within $macro_halo um of [$macro getName]"
            break
        }
    }
}

# pin sides
set sides {
    west {lane_i_* lane_q_* rst_lane_i_n rst_lane_q_n}
    north {tx_* rst_tx_n}
    east {dec_*}
    south {clk_core ring_* rst_core_n rst_ring_n scan_*}
}
set die [$block getDieArea]
set pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set expected ""
    dict for {side patterns} $sides {
        foreach pattern $patterns { if {[string match $pattern $name]} { set expected $side } }
    }
    set box [$bterm getBBox]
    set found "inside"
    if {[$box xMin] <= [$die xMin]} { set found west }
    if {[$box xMax] >= [$die xMax]} { set found east }
    if {[$box yMin] <= [$die yMin]} { set found south }
    if {[$box yMax] >= [$die yMax]} { set found north }
    if {$expected eq ""} {
        violation "port $name has no side in the plan"
    } elseif {$found ne $expected} {
        violation "port $name is on the $found side, not $expected"
    }
    incr pins
}
puts "pins: $pins ports checked"

# routing layers
if {$max_signal_layer ne "Metal5" || $min_signal_layer ne "Metal1"} {
    violation "signal layers are $min_signal_layer to $max_signal_layer, not Metal1 to Metal5"
}
set tech [[$block getDataBase] getTech]
set signal_top [[$tech findLayer $max_signal_layer] getRoutingLevel]
set topmetal2 [$tech findLayer TopMetal2]
set shape_opcodes [lmap name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT} {set ::odb::dbWireDecoder_$name}]
set decoder [odb::new_dbWireDecoder]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $topmetal2} { violation "pin [$bterm getName] is on TopMetal2" }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $topmetal2} {
                violation "net [$net getName] has a special wire on TopMetal2"
                break
            }
        }
    }
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set layers {}
    $decoder begin [$net getWire]
    for {set opcode [$decoder next]} {$opcode != $::odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
        if {$opcode in $shape_opcodes} { dict set layers [$decoder getLayer] 1 }
    }
    foreach layer [dict keys $layers] {
        if {[$layer getRoutingLevel] > $signal_top} {
            violation "signal net [$net getName] is routed on [$layer getName]"
        }
    }
}

# supply grid, Metal5 straps across the rows and TopMetal1 straps as the block pins
set macro_boxes {}
foreach macro [concat $reference $capture] {
    set box [$macro getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
foreach name [list $supply_net $ground_net] {
    set net [$block findNet $name]
    set row_straps 0
    set top_straps 0
    if {$net ne "NULL"} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [[$box getTechLayer] getName]
                if {$layer eq "TopMetal1" && [$box getDY] > [$box getDX]} { incr top_straps }
                if {$layer ne "Metal5" || [$box getDX] < [$box getDY]} continue
                set over_macro 0
                foreach macro_box $macro_boxes {
                    lassign $macro_box x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                        set over_macro 1
                    }
                }
                if {!$over_macro} { incr row_straps }
            }
        }
    }
    set pin_layers {}
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { lappend pin_layers [[$box getTechLayer] getName] }
        }
    }
    puts "grid: $name, $row_straps Metal5 pieces over the rows, $top_straps TopMetal1 straps, pins on [lsort -unique $pin_layers]"
    if {$row_straps == 0} { violation "$name has no horizontal Metal5 straps over the rows" }
    if {$top_straps == 0} { violation "$name has no vertical TopMetal1 straps" }
    if {[lsort -unique $pin_layers] ne "TopMetal1"} { violation "$name pins are not all on TopMetal1" }
}

# scan chains, from the chain listing and the placed database
if {$scan_chain_count != 18 || $scan_chain_max_length != 600} {
    violation "scan settings are $scan_chain_count chains of $scan_chain_max_length, not 18 of 600"
}
source constraints/scan_ports.tcl

# per-flop findings are printed five of a kind at most, then counted
set finding_counts {}
proc finding {kind text} {
    dict incr ::finding_counts $kind
    if {[dict get $::finding_counts $kind] <= 5} { violation $text }
}

proc port_named {block name bit} {
    foreach candidate [list "$name\[$bit\]" "$name\\\[$bit\\\]"] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL"} { return $bterm }
    }
    return NULL
}

proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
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

# what drives a scan data net, through buffers and delay cells: an input port, a flop's Q or another pin
proc scan_driver {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [$bterm getName]" }
        }
        set driver ""
        foreach candidate [$net getITerms] { if {[$candidate isOutputSignal]} { set driver $candidate } }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_\d+|dlygate\w+)$} $master]} {
            set net [[$inst findITerm A] getNet]
            continue
        }
        if {[string match sg13g2_sdf* $master] && [[$driver getMTerm] getName] eq "Q"} { return [$inst getName] }
        return "pin [$inst getName]/[[$driver getMTerm] getName]"
    }
    return "nothing"
}

# scan flops that a first synchronizer stage reaches within a few cells, by data and by scan input.
# The one flop on D is its second stage.
proc stage_loads {first} {
    set found {D {} SCD {}}
    set nets [list [[$first findITerm Q] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                    set pin [[$iterm getMTerm] getName]
                    if {$pin in {D SCD}} { dict lappend found $pin [$inst getName] }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend next [$output getNet] }
                }
            }
        }
        set nets $next
    }
    return [dict map {pin names} $found {lsort -unique $names}]
}

# scan flops of the database by the clock port behind them
set port_domains {clk_core core lane_i_clk lane_i lane_q_clk lane_q tx_clk tx ring_clk ring}
set database_clock {}
set domain_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set port [clock_source [$inst findITerm CLK]]
    dict set database_clock [$inst getName] $port
    if {[dict exists $port_domains $port]} { dict incr domain_flops [dict get $port_domains $port] }
}

# chains and bits each domain needs: one chain for each of the four interface domains, then as many
# core chains as hold the core flops at the maximum length
set needed {}
set next_bit 0
foreach domain {lane_i lane_q tx ring core} {
    set flops [expr {[dict exists $domain_flops $domain] ? [dict get $domain_flops $domain] : 0}]
    set count 1
    if {$domain eq "core"} { set count [expr {($flops + $scan_chain_max_length - 1) / $scan_chain_max_length}] }
    set bits {}
    for {set index 0} {$index < $count} {incr index} { lappend bits [expr {$next_bit + $index}] }
    incr next_bit $count
    dict set needed $domain $count
    puts "scan: domain $domain, $flops flops in the database, chain bits [join $bits { }]"
    if {![dict exists $scan_chain_domains $domain]} {
        violation "domain $domain has no scan bits in the domain map, needs [join $bits { }]"
    } elseif {[join [dict get $scan_chain_domains $domain] { }] ne [join $bits { }]} {
        violation "the domain map gives domain $domain bits [join [dict get $scan_chain_domains $domain] { }],\
            not [join $bits { }] for its $flops flops"
    }
}
foreach domain [dict keys $scan_chain_domains] {
    if {![dict exists $needed $domain]} { violation "the domain map holds domain $domain, which has no clock port" }
}
if {$next_bit != $scan_chain_count} {
    violation "the database needs $next_bit scan chains, the settings give $scan_chain_count"
}

# the listing, one line per flop: chain, position, instance, domain
set listing_path [expr {[info exists ::env(SCAN_CHAINS)] ? $::env(SCAN_CHAINS) : "$build_dir/scan_chains.txt"}]
set chain_flops {}
set chain_domains {}
set listed {}
set listed_domain {}
if {![file readable $listing_path]} {
    violation "cannot read the chain listing $listing_path"
} else {
    set file [open $listing_path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> chain position name domain]} {
            finding unparsed "line $number of the chain listing is not understood: $line"
            continue
        }
        set length [expr {[dict exists $chain_flops $chain] ? [llength [dict get $chain_flops $chain]] : 0}]
        if {$position != $length} { finding order "chain $chain has position $position where $length is due" }
        dict lappend chain_flops $chain $name
        dict lappend chain_domains $chain $domain
        dict lappend listed $name $chain
        dict set listed_domain $name $domain
    }
    close $file
}

# chains, domains, bits and lengths
set lengths {}
set synchronizers {}
foreach chain [lsort -integer [dict keys $chain_flops]] {
    set names [dict get $chain_flops $chain]
    set domains [lsort -unique [dict get $chain_domains $chain]]
    set length [llength $names]
    puts "scan: chain $chain, [join $domains {, }], $length flops"
    if {[llength $domains] != 1} { violation "chain $chain mixes domains [join $domains {, }]" }
    set domain [lindex $domains 0]
    if {![dict exists $scan_chain_domains $domain] || $chain ni [dict get $scan_chain_domains $domain]} {
        violation "chain $chain holds domain $domain, which has no scan bit $chain in the domain map"
    }
    if {$length > $scan_chain_max_length} {
        violation "chain $chain holds $length flops, more than $scan_chain_max_length" scan_chain_length
    }
    if {[regexp {\.stage1(\$.*)?$} [lindex $names end]]} {
        violation "chain $chain ends on the first synchronizer stage [lindex $names end]"
    }
    dict lappend lengths $domain $length
    dict incr synchronizers $domain [llength [lsearch -all -regexp $names {\.stage1(\$.*)?$}]]
}
if {[dict size $chain_flops] != $scan_chain_count} {
    violation "[dict size $chain_flops] scan chains, not $scan_chain_count"
}
for {set bit 0} {$bit < $scan_chain_count} {incr bit} {
    if {![dict exists $chain_flops $bit]} { violation "no chain on scan bit $bit" }
}

# chain count and balance by domain. A synchronizer pair goes into one chain whole, so a spread of
# two is accepted only where the domain has too few single flops to even out a split within one.
dict for {domain count} $needed {
    set counts [expr {[dict exists $lengths $domain] ? [dict get $lengths $domain] : {}}]
    set flops [expr {[dict exists $domain_flops $domain] ? [dict get $domain_flops $domain] : 0}]
    if {[llength $counts] != $count} {
        violation "domain $domain has [llength $counts] chains in the listing, not $count for its $flops flops"
    }
    if {![llength $counts]} continue
    set chains [llength $counts]
    set total [tcl::mathop::+ {*}$counts]
    set pairs [dict get $synchronizers $domain]
    set even_length [expr {$total / $chains}]
    set longer [expr {$total % $chains}]
    set odd_chains [expr {$even_length % 2 ? $chains - $longer : $longer}]
    set spread [expr {$total - 2 * $pairs < $odd_chains ? 2 : 1}]
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    puts "scan: domain $domain, listed chains $chains, $shortest to $longest flops, $pairs synchronizers, spread of $spread allowed"
    if {$longest - $shortest > $spread} {
        violation "chains of domain $domain run from $shortest to $longest flops, not balanced"
    }
}
foreach domain [dict keys $lengths] {
    if {![dict exists $needed $domain]} { violation "the listing holds chains of domain $domain, which has no clock port" }
}

# every scan flop of the database in exactly one chain, on the clock of its domain
dict for {name port} $database_clock {
    if {![dict exists $listed $name]} {
        finding unlisted "scan flop $name is in no chain"
        continue
    }
    set chains [dict get $listed $name]
    if {[llength $chains] > 1} { finding twice "scan flop $name is listed in chains [join $chains {, }]" }
    set expected [dict get $listed_domain $name]
    if {![dict exists $port_domains $port] || [dict get $port_domains $port] ne $expected} {
        finding clock "scan flop $name in chain [lindex $chains 0] is clocked from '$port', not from the $expected clock"
    }
}
dict for {name chains} $listed {
    if {![dict exists $database_clock $name]} {
        finding missing "chain [lindex $chains 0] lists $name, which is not a scan flop in the database"
    }
}
puts "scan: [dict size $database_clock] scan flops in the database, [dict size $listed] in the listing"

# links from scan_in through every flop to scan_out, and synchronizer stages back to back
dict for {chain names} $chain_flops {
    set scan_in [port_named $block scan_in $chain]
    set scan_out [port_named $block scan_out $chain]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        violation "chain $chain has no port scan_in\[$chain\] or scan_out\[$chain\]"
        continue
    }
    set expected "port [$scan_in getName]"
    for {set index 0} {$index < [llength $names]} {incr index} {
        set name [lindex $names $index]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set expected $name
            continue
        }
        set found [scan_driver [[$inst findITerm SCD] getNet]]
        if {$found ne $expected} { finding link "chain $chain: SCD of $name is driven by $found, not $expected" }
        set expected $name

        if {![regexp {\.stage1(\$.*)?$} $name]} continue
        set loads [stage_loads $inst]
        set second [dict get $loads D]
        if {[llength $second] != 1} {
            violation "synchronizer $name reaches [llength $second] flops, not one second stage"
        } elseif {$index < [llength $names] - 1 && [lindex $names [expr {$index + 1}]] ne [lindex $second 0]} {
            violation "chain $chain follows synchronizer $name with [lindex $names [expr {$index + 1}]], not its second stage $second"
        }
        foreach other [dict get $loads SCD] {
            if {$other ni $second} { violation "synchronizer $name also feeds the scan input of $other" }
        }
    }
    set found [scan_driver [$scan_out getNet]]
    if {$found ne $expected} { violation "scan_out\[$chain\] is driven by $found, not $expected" }
}

# scan ports of every bit, also where the listing has no chain
set port_count 0
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_(in|out)\\?\[\d+\\?\]$} [$bterm getName]]} { incr port_count }
}
if {$port_count != 2 * $scan_chain_count} {
    violation "the database has $port_count scan_in and scan_out ports, not [expr {2 * $scan_chain_count}]"
}
for {set bit 0} {$bit < $scan_chain_count} {incr bit} {
    set scan_in [port_named $block scan_in $bit]
    set scan_out [port_named $block scan_out $bit]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        finding port "no port scan_in\[$bit\] or scan_out\[$bit\]"
        continue
    }
    if {[dict exists $chain_flops $bit]} continue
    if {[$scan_in getNet] eq "NULL" || [llength [[$scan_in getNet] getITerms]] == 0} {
        violation "scan_in\[$bit\] drives nothing"
    }
    set found [scan_driver [$scan_out getNet]]
    if {$found eq "nothing" || [string match "port *" $found]} { violation "scan_out\[$bit\] is driven by $found" }
}

dict for {kind count} $finding_counts {
    if {$count > 5} { violation "[expr {$count - 5}] more findings like the above ($kind)" }
}

if {[llength $violations]} {
    puts "floorplan check: [llength $violations] violations, [llength $listed_misses] listed misses"
    exit 1
}
if {[llength $listed_misses]} {
    puts "floorplan check: [llength $listed_misses] listed misses, nothing else"
} else {
    puts "floorplan check: clean"
}
