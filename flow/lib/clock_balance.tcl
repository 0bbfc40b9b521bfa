# ----------------------------------------------------------------------------
# clock_balance.tcl
# The hardened blocks' clock pins balanced again on routed parasitics;
# sourced by route_fix.tcl
# ----------------------------------------------------------------------------

# The tree stage pads the blocks' clock pins to within 15 ps of the latest
# on placement estimates (flow/lib/trunk.tcl). Routed, the spines' stages
# come out slower than estimated, and more so on the longer side: on the
# top at 5703b7c the pins stood at 355.2 to 366.3 ps at SS on placement
# estimates and at 359.7 to 402.1 ps on global-route estimates, the three
# pins east of the trunk latest. The spread adds to the skew of the clock
# across the hierarchy and to the hold needs of the late partitions' input
# paths.
#
# balance_block_pins SPEC: with parasitics loaded and clocks propagated,
# the block clock pins' arrivals are measured once at the slow and the
# fast corner, and each pin ahead of the latest by more than tolerance ps
# (both from SPEC, as in trunk.tcl) at both corners gets pads of
# pad_buffer, as many as fit in its gap at both corners without passing
# the latest by over half the tolerance. A pad's delay is read off the
# pad nearest the pin (the tree stage's pads, whose load is the same
# pin), or off the median of all such pads for a pin without one. The
# plan is made from the one measurement: a change to the netlist drops
# the parasitics of the nets it touches, so arrivals measured after it
# would read the spines without their wires. The pads' delays scale with
# the corner and the spines' wires do not, so a pin that is early at one
# corner only keeps its gap. The caller legalises the new pads and routes
# their nets.

# The pad that drives a block's clock pin, or an empty string
proc block_pin_pad {term} {
    set driver [[$term getNet] getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match clk_pad_* [$inst getName]]} { return $inst }
    return ""
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc balance_block_pins {spec} {
    array set trunk $spec
    set tolerance $trunk(tolerance)
    set rows {}
    foreach inst [block_instances] {
        set term [$inst findITerm $trunk(block_pin)]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
        set pin [$inst getName]/$trunk(block_pin)
        set pad [block_pin_pad $term]
        set delays {}
        if {$pad ne ""} {
            foreach corner {SS FF} {
                lappend delays [expr {[clock_arrival_ps [$pad getName]/Y $corner] - [clock_arrival_ps [$pad getName]/A $corner]}]
            }
        }
        lappend rows [list $term $pin [clock_arrival_ps $pin SS] [clock_arrival_ps $pin FF] $delays]
    }
    if {![llength $rows]} { error "clock_balance: no block clock pin $trunk(block_pin)" }
    set target_ss [tcl::mathfunc::max {*}[lmap r $rows {lindex $r 2}]]
    set target_ff [tcl::mathfunc::max {*}[lmap r $rows {lindex $r 3}]]
    set known [lmap r $rows {expr {[llength [lindex $r 4]] ? [lindex $r 4] : [continue]}}]
    if {![llength $known]} { error "clock_balance: no pad on any block clock pin to measure" }
    set typical [list [median [lmap d $known {lindex $d 0}]] [median [lmap d $known {lindex $d 1}]]]
    set added 0
    foreach row $rows {
        lassign $row term pin a_ss a_ff delays
        if {![llength $delays]} { set delays $typical }
        lassign $delays d_ss d_ff
        set gap_ss [expr {$target_ss - $a_ss}]
        set gap_ff [expr {$target_ff - $a_ff}]
        set count [expr {min(int(floor(($gap_ss + $tolerance / 2.0) / $d_ss)),
                             int(floor(($gap_ff + $tolerance / 2.0) / $d_ff)))}]
        if {$gap_ss <= $tolerance && $gap_ff <= $tolerance} { set count 0 }
        set count [expr {max(0, $count)}]
        puts [format "clock_balance: %-14s SS %6.1f ps (%5.1f early)  FF %6.1f ps (%5.1f early)  pad %4.1f / %4.1f ps  %d pads, expected SS %6.1f FF %6.1f" \
                  $pin $a_ss $gap_ss $a_ff $gap_ff $d_ss $d_ff $count \
                  [expr {$a_ss + $count * $d_ss}] [expr {$a_ff + $count * $d_ff}]]
        for {set i 0} {$i < $count} {incr i} {
            # Made as the tree stage makes its pads (trunk.tcl): the
            # resizer's insert_buffer before a single load stopped in the
            # detailed placer's macro test on a routed database.
            set driver [[[$term getNet] getFirstOutput] getInst]
            lassign [$driver getLocation] dx dy
            set net [trunk_buffer $trunk(pad_buffer) clk_bal_$added $dx $dy [$term getNet]]
            $term disconnect
            $term connect $net
            incr added
        }
    }
    puts [format "clock_balance: %d pads added toward SS %.1f ps and FF %.1f ps" $added $target_ss $target_ff]
}
