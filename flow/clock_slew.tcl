# Clock transitions on the routed database. Sign-off found 4 flip-flop clock pins of r19 over the
# 150 ps that it allows at the typical corner (154.95 ps; 172 ps at the slow corner on the flow's
# extraction), on a leaf net of 340 um that a buf_16 drives. The split buffers of the clock-tree stage
# become buf_16 (they were buf_8 on spans up to 640 um). Then, on each clock net with a flip-flop's
# clock pin over the limit at the slow corner, the flip-flops are grouped by location (a flip-flop
# within the link distance of a group joins it), and each group whose centre lies beyond the reach
# from the driver gets a buffer of its own at that centre. Clock gates and the builder's dummy loads
# stay on the driver. A split of the farther half of the loads (r20) left one of a group of four
# on the long wire, and a split at the widest gap in distance (r23) put flip-flops from opposite
# sides of the driver behind one buffer between them (225 ps at sign-off).
proc upsize_split_clock_buffers {buffer_cell} {
    set master [[ord::get_db] findMaster $buffer_cell]
    set upsized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match clkbuf_split_* [$inst getName]] && [[$inst getMaster] getName] ne $buffer_cell} {
            $inst swapMaster $master
            incr upsized
        }
    }
    puts "clock slew: $upsized split buffers now $buffer_cell"
}
proc split_slow_clock_nets {limit buffer_cell link reach} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_cell]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            # flip-flops only: a clock gate's pin leads a whole gated tree, and moving it behind a
            # buffer shifted that tree's arrivals (r20: hold -0.073 ns on 57 endpoints after routing)
            if {![clocked_flop $iterm]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} { error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not found" }
            if {[get_property $pin slew_max] > $limit} { dict set nets [$net getName] $net }
        }
    }
    set added 0
    dict for {name net} $nets {
        set driver ""
        set flops {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst]; continue }
            if {![clocked_flop $iterm]} continue
            lassign [[$iterm getInst] getLocation] x y
            lappend flops [list $x $y $iterm]
        }
        if {$driver eq "" || ![llength $flops]} continue
        lassign [$driver getLocation] driver_x driver_y

        # groups by single linkage
        set groups {}
        foreach flop $flops {
            set joined {}
            set rest {}
            foreach group $groups {
                set near 0
                foreach member $group {
                    if {abs([lindex $member 0] - [lindex $flop 0]) + abs([lindex $member 1] - [lindex $flop 1]) <= $link * $dbu} {
                        set near 1
                        break
                    }
                }
                if {$near} { lappend joined {*}$group } else { lappend rest $group }
            }
            set groups [linsert $rest end [linsert $joined end $flop]]
        }

        foreach group $groups {
            set sum_x 0
            set sum_y 0
            foreach member $group { incr sum_x [lindex $member 0]; incr sum_y [lindex $member 1] }
            set centre_x [expr {$sum_x / [llength $group]}]
            set centre_y [expr {$sum_y / [llength $group]}]
            if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $reach * $dbu} continue
            set buffer_name "clkbuf_slew_${added}"
            set buffer [odb::dbInst_create $block $master $buffer_name]
            set group_net [odb::dbNet_create $block "${buffer_name}_net"]
            $group_net setSigType CLOCK
            foreach member $group {
                set iterm [lindex $member 2]
                $iterm disconnect
                $iterm connect $group_net
            }
            foreach buffer_pin [$buffer getITerms] {
                switch [[$buffer_pin getMTerm] getIoType] {
                    INPUT { $buffer_pin connect $net }
                    OUTPUT { $buffer_pin connect $group_net }
                }
            }
            $buffer setLocation $centre_x $centre_y
            $buffer setPlacementStatus PLACED
            puts "clock slew: $name, [llength $group] of [llength $flops] flip-flops behind $buffer_name"
            incr added
        }
    }
    return $added
}

proc clocked_flop {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [$master isSequential] && \
        ![string match *lgcp* [$master getName]]}]
}
