# ----------------------------------------------------------------------------
# trunk.tcl
# A clock trunk of the block's own, sourced by cts.tcl
# ----------------------------------------------------------------------------

# build_clock_trunk {port P buffer MASTER pitch UM y UM ndr NAME ndr_rule RULE}
# After the tree is built, the net from clock port P to the tree's root
# buffer is buffered again: the tree builder's wire buffers on it are
# removed, and MASTER buffers are placed along an L from the port, up or
# down to height y and then along it to the root, one every pitch um (the
# first at the corner). The trunk's nets get the non-default rule NAME,
# created with RULE as spacing and as width (create_ndr's form), or with
# ndr_width WIDTH as width. With other_trunk SPEC, another clock's trunk
# is built first.
#
# With block_pin PIN, the hardened blocks' clock pins are left off the
# tree builder's tree (detach_block_clocks) and get a branch of their own
# from the trunk's end (build_block_branch): the blocks' own trees then
# start as early as the trunk allows, and balance_block_clocks delays the
# tree builder's tree and the blocks' pins until the top's registers meet
# the blocks' registers (block_latency ps behind the pins, at SS).
proc build_clock_trunk {spec} {
    array set trunk $spec
    # Ahead of any timing update: remove_buffers stops with EST-0104 once
    # this trunk's blocks have been balanced.
    if {[info exists trunk(other_trunk)]} {
        build_clock_trunk $trunk(other_trunk)
    }
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set bterm [$block findBTerm $trunk(port)]
    if {$bterm eq "NULL"} { error "cts: no port $trunk(port) for the clock trunk" }

    # Follow the port's net through the wire buffers to the root
    set removed {}
    set net [$bterm getNet]
    while 1 {
        set loads {}
        foreach term [$net getITerms] {
            if {[$term getIoType] eq "INPUT"} { lappend loads $term }
        }
        if {![llength $loads]} { error "cts: the net [$net getName] from port $trunk(port) has no load" }
        set root [[lindex $loads 0] getInst]
        if {[llength $loads] > 1 || ![string match wire* [$root getName]]} break
        lappend removed [$root getName]
        set net [[$root findITerm Y] getNet]
    }
    if {[llength $removed]} {
        remove_buffers {*}$removed
        puts "cts: [llength $removed] wire buffers removed from the $trunk(port) trunk"
    }
    # The trunk feeds every load of the port's net; it runs to the tree's
    # root buffer, or to the first load where there is none.
    set net [$bterm getNet]
    set loads {}
    foreach term [$net getITerms] {
        if {[$term getIoType] eq "INPUT"} { lappend loads $term }
    }
    set root [[lindex $loads 0] getInst]
    foreach term $loads {
        if {[string match clkbuf_0_* [[$term getInst] getName]]} { set root [$term getInst] }
    }
    puts "cts: the $trunk(port) trunk feeds [join [lmap t $loads {format %s/%s [[$t getInst] getName] [[$t getMTerm] getName]}] {, }]"

    # Points along the L
    set bbox [lindex [$bterm getBPins] 0]
    set pin_box [$bbox getBBox]
    set px [$pin_box xCenter]
    set py [$pin_box yCenter]
    lassign [$root getLocation] rx ry
    set ty [expr {round($trunk(y) * $dbu)}]
    set step [expr {round($trunk(pitch) * $dbu)}]
    set master [[ord::get_db] findMaster $trunk(buffer)]
    set width [$master getWidth]
    set start [expr {$px < $rx ? $px + 1500 : $px - 1500 - $width}]
    set direction [expr {$rx >= $start ? 1 : -1}]
    set points {}
    for {set x $start} {($rx - $x) * $direction > $step / 2} {incr x [expr {$direction * $step}]} {
        lappend points $x
    }

    # Buffers in a chain: port net, trunk_0, ..., root
    set index 0
    set previous $net
    set nets [list $net]
    foreach x $points {
        set buffer [odb::dbInst_create $block $master $trunk(port)_trunk_$index]
        set out [odb::dbNet_create $block $trunk(port)_trunk_net_$index]
        $out setSigType CLOCK
        $buffer setLocation $x $ty
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out
        set previous $out
        lappend nets $out
        incr index
    }
    foreach term $loads {
        $term disconnect
        $term connect $previous
    }
    set ::trunk_end $previous
    # The spines' nets end on the blocks' pins, which the router could not
    # reach under the non-default rule (DRT-0073): they keep the default.
    if {[info exists trunk(block_pin)]} {
        build_block_branch $spec $previous $rx
    }
    global_connect
    if {[info exists trunk(ndr)]} {
        if {[$block findNonDefaultRule $trunk(ndr)] eq "NULL"} {
            set width $trunk(ndr_rule)
            if {[info exists trunk(ndr_width)]} { set width $trunk(ndr_width) }
            create_ndr -name $trunk(ndr) -width $width -spacing $trunk(ndr_rule)
        }
        foreach trunk_net $nets { assign_ndr -ndr $trunk(ndr) -net [$trunk_net getName] }
    }
    puts [format "cts: %d %s on the %s trunk, at y %.2f um, to %s at (%.2f, %.2f)" $index $trunk(buffer) \
        $trunk(port) [expr {double($ty) / $dbu}] [$root getName] [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]]
    if {[info exists trunk(block_pin)]} {
        set ::clock_tree_built 1
        read_constraints
        set_propagated_clock [all_clocks]
        balance_block_clocks $spec
    }
}

# ============================================================================
# Hardened blocks' clock pins
# ============================================================================

proc trunk_buffer {master name x y input} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $out
    return $out
}

# Before the tree: take the blocks' clock pins off the clock net
proc detach_block_clocks {spec} {
    array set trunk $spec
    set ::trunk_block_terms {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set term [$inst findITerm $trunk(block_pin)]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        lappend ::trunk_block_terms $term
        $term disconnect
    }
    puts "cts: [llength $::trunk_block_terms] block clock pins ($trunk(block_pin)) left off the tree"
}

# After the trunk: a spine each way from the trunk's end at x (dbu), at
# height spine_y, with a buffer above each block's pin that drives the pin
# and the next spine buffer. With spine_reach, lead buffers break a long
# first span.
proc build_block_branch {spec input x} {
    array set trunk $spec
    set dbu [[ord::get_db_block] getDefUnits]
    set y [expr {$trunk(spine_y) * $dbu}]
    set west {}
    set east {}
    foreach term $::trunk_block_terms {
        lassign [$term getAvgXY] found px py
        if {$px < $x} { lappend west [list $px $term] } else { lappend east [list $px $term] }
    }
    set nets {}
    set ::trunk_block_spines {}
    # With spine_reach UM, a side whose first pin lies farther than that
    # from the trunk's last buffer gets lead buffers on the way, evenly
    # spaced at the spine's height
    set driver [$input getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] dx dy
    } else {
        set dx $x
    }
    foreach side {west east} order {-decreasing -increasing} {
        set previous $input
        set index 0
        set leader ""
        set entries [lsort -integer -index 0 $order [set $side]]
        if {[info exists trunk(spine_reach)] && [llength $entries]} {
            set first [lindex $entries 0 0]
            set span [expr {abs($first - $dx)}]
            set leads [expr {int(ceil(double($span) / ($trunk(spine_reach) * $dbu))) - 1}]
            for {set i 1} {$i <= $leads} {incr i} {
                set lx [expr {$dx + double($i) / ($leads + 1) * ($first - $dx)}]
                set previous [trunk_buffer $trunk(spine_buffer) clk_spine_${side}_lead_$i $lx $y $previous]
                if {$i == 1} { set leader clk_spine_${side}_lead_1 }
                lappend nets $previous
            }
            if {$leads > 0} {
                puts [format "cts: %d lead buffers on the %s spine, %.1f um from the trunk's last buffer to its first pin" \
                    $leads $side [expr {double($span) / $dbu}]]
            }
        }
        foreach entry $entries {
            lassign $entry px term
            set previous [trunk_buffer $trunk(spine_buffer) clk_spine_${side}_$index $px $y $previous]
            if {$index == 0 && $leader eq ""} { set leader clk_spine_${side}_0 }
            lappend nets $previous
            $term connect $previous
            incr index
        }
        if {$leader ne ""} { lappend ::trunk_block_spines $leader }
    }
    return $nets
}

# Arrival of the clock's rise at a pin, in ps, at a corner
proc clock_arrival_ps {pin corner} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
    dict for {clock corners} $found {
        if {[dict exists $corners $corner]} { return [sta::time_sta_ui [dict get $corners $corner]] }
    }
    error "cts: no clock arrival at $pin at $corner (found: $found)"
}

# After the tree and the trunk, with clocks propagated: pad the blocks'
# pins to the latest of them, then the tree builder's tree (or all the
# blocks' pins) until the registers' mean arrival is block_latency behind
# the pins' mean, within tolerance ps, at the corner
proc balance_block_clocks {spec} {
    array set trunk $spec
    set corner $trunk(corner)
    set tolerance $trunk(tolerance)
    set dbu [[ord::get_db_block] getDefUnits]
    set pins {}
    foreach term $::trunk_block_terms {
        lappend pins $term [format %s/%s [[$term getInst] getName] [[$term getMTerm] getName]]
    }
    set count 0
    for {set round 0} {$round < 8} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach {term pin} $pins { lappend arrivals [clock_arrival_ps $pin $corner] }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set changed 0
        foreach {term pin} $pins arrival $arrivals {
            if {$latest - $arrival <= $tolerance} continue
            lassign [$term getAvgXY] found px py
            set net [trunk_buffer $trunk(pad_buffer) clk_pad_$count $px [expr {$trunk(spine_y) * $dbu}] [$term getNet]]
            $term disconnect
            $term connect $net
            incr count
            set changed 1
        }
        if {!$changed} break
    }
    puts [format "cts: block clock pins at %s within %.1f ps of %.1f ps, %d pad buffers" $corner \
        [expr {$latest - [tcl::mathfunc::min {*}$arrivals]}] $latest $count]

    # The registers against the blocks' registers: a chain of buffers after
    # the trunk's end delays the tree builder's tree (registers early) or
    # both spines (registers late). The first round adds one buffer to
    # measure its delay, the next ones as many as the gap asks.
    set added 0
    set step 0.0
    set previous_gap 0.0
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set arrivals {}
        foreach {term pin} $pins { lappend arrivals [clock_arrival_ps $pin $corner] }
        set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set target [expr {$pin_mean + $trunk(block_latency)}]
        lassign [::clock_arrival::measure $trunk(port)] - - means
        set mean [sta::time_sta_ui [dict get $means $corner]]
        set gap [expr {$target - $mean}]
        puts [format "cts: %s registers' mean %.1f ps, target %.1f ps (pins' mean %.1f + %.1f)" \
            $trunk(port) $mean $target $pin_mean $trunk(block_latency)]
        if {abs($gap) <= $tolerance} break
        if {$round > 0 && $last_count > 0} {
            set step [expr {abs($previous_gap - $gap) / $last_count}]
        }
        set count [expr {$step > 1.0 ? max(1, int(round(abs($gap) / $step))) : 1}]
        set spines [expr {$gap < 0}]
        set loads {}
        foreach term [$::trunk_end getITerms] {
            if {[$term getIoType] ne "INPUT"} continue
            set is_spine [expr {[lsearch -exact $::trunk_block_spines [[$term getInst] getName]] >= 0}]
            if {$is_spine == $spines} { lappend loads $term }
        }
        lassign [[lindex $loads 0] getAvgXY] found lx ly
        set net $::trunk_end
        for {set i 0} {$i < $count} {incr i} {
            set name [expr {$spines ? "clk_spine_pad_$added" : "clk_root_pad_$added"}]
            set net [trunk_buffer $trunk(root_pad_buffer) $name [expr {$lx - 2000 - 1000 * $i}] $ly $net]
            incr added
        }
        foreach term $loads { $term disconnect; $term connect $net }
        puts [format "cts: %d %s ahead of %s" $count $trunk(root_pad_buffer) \
            [join [lmap t $loads {format %s/%s [[$t getInst] getName] [[$t getMTerm] getName]}] {, }]]
        if {$spines} {
            # The chain's first buffer leads the spines now
            set ::trunk_block_spines [list [[[lindex [$::trunk_end getITerms] end] getInst] getName]]
            foreach term [$::trunk_end getITerms] {
                if {[string match clk_spine_pad_* [[$term getInst] getName]]} {
                    set ::trunk_block_spines [list [[$term getInst] getName]]
                }
            }
        }
        set last_count $count
        set previous_gap $gap
    }
    puts [format "cts: %d buffers after the trunk's end" $added]
    global_connect
}
