# Clock transitions on the routed database. Sign-off found 4 flip-flop clock pins of r19 over the
# 150 ps that it allows at the typical corner (154.95 ps; 172 ps at the slow corner on the flow's
# extraction), on a leaf net of 340 um that a buf_16 drives. The split buffers of the clock-tree stage
# become buf_16 (they were buf_8 on spans up to 640 um), and then each clock net with a flip-flop's
# clock pin over the limit at the slow corner (clock gates aside) moves its far loads behind a buffer
# of their own at their centre. The far loads are those beyond the widest gap in distance from the
# driver. r20 split at half the loads, which left one of a group of four 270 um away on the driver
# (153.57 ps at sign-off).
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
proc split_slow_clock_nets {limit buffer_cell} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer_cell]
    set nets [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            # flip-flops only: a clock gate's pin leads a whole gated tree, and moving it behind a
            # buffer shifted that tree's arrivals (r20: hold -0.073 ns on 57 endpoints after routing)
            set load_master [[$iterm getInst] getMaster]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![$load_master isSequential] || \
                    [string match *lgcp* [$load_master getName]]} continue
            set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
            if {![llength $pin]} { error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] not found" }
            if {[get_property $pin slew_max] > $limit} { dict set nets [$net getName] $net }
        }
    }
    set added 0
    dict for {name net} $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            switch [[$iterm getMTerm] getIoType] {
                OUTPUT { set driver [$iterm getInst] }
                INPUT { lassign [[$iterm getInst] getLocation] x y; lappend loads [list $x $y $iterm] }
            }
        }
        if {$driver eq "" || [llength $loads] < 2} continue
        lassign [$driver getLocation] driver_x driver_y
        set sorted [lsort -real -index 3 [lmap load $loads {
            list {*}$load [expr {abs([lindex $load 0] - $driver_x) + abs([lindex $load 1] - $driver_y)}]
        }]]
        set split 1
        set widest -1
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index 3] - [lindex $sorted [expr {$index - 1}] 3]}]
            if {$gap > $widest} { set widest $gap; set split $index }
        }
        set far [lrange $sorted $split end]
        set sum_x 0
        set sum_y 0
        foreach load $far { incr sum_x [lindex $load 0]; incr sum_y [lindex $load 1] }
        set buffer_name "clkbuf_slew_${added}"
        set buffer [odb::dbInst_create $block $master $buffer_name]
        set far_net [odb::dbNet_create $block "${buffer_name}_net"]
        $far_net setSigType CLOCK
        foreach load $far {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $far_net
        }
        foreach buffer_pin [$buffer getITerms] {
            switch [[$buffer_pin getMTerm] getIoType] {
                INPUT { $buffer_pin connect $net }
                OUTPUT { $buffer_pin connect $far_net }
            }
        }
        $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        puts "clock slew: $name, [llength $far] of [llength $loads] loads behind $buffer_name"
        incr added
    }
    return $added
}
