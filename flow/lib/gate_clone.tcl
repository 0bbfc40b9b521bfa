# ----------------------------------------------------------------------------
# gate_clone.tcl
# Clock gate cloning ahead of the clock tree, sourced by cts.tcl
# ----------------------------------------------------------------------------

# clone_large_gates MASTER LIMIT SIZE
# Each clock gate of MASTER that clocks more than LIMIT sinks is split
# into ceil(sinks / SIZE) gates of equal share: the sinks are ordered by
# their x position and cut into contiguous groups, the first group stays
# on the gate, and each other group gets a copy of the gate, fed by the
# same clock, enable and test-enable nets, on a clock net of its own. A
# copy is placed at its group's centroid; the tree stage's detailed
# placement legalises it. The tree builder then builds a shallower tree
# under each copy.
proc clone_large_gates {master_name limit size} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "gate_clone: no master $master_name" }
    set copies 0
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set out [[$inst findITerm GCLK] getNet]
        if {$out eq "NULL"} continue
        set loads {}
        foreach term [$out getITerms] {
            if {[$term getIoType] eq "INPUT"} { lappend loads $term }
        }
        set count [llength $loads]
        if {$count <= $limit} continue
        set groups [expr {int(ceil(double($count) / $size))}]
        set share [expr {int(ceil(double($count) / $groups))}]
        set keyed {}
        foreach term $loads {
            lassign [[$term getInst] getLocation] x y
            lappend keyed [list $x $y $term]
        }
        set keyed [lsort -integer -index 0 $keyed]
        for {set group 1} {$group < $groups} {incr group} {
            set members [lrange $keyed [expr {$group * $share}] [expr {($group + 1) * $share - 1}]]
            if {![llength $members]} continue
            set copy [odb::dbInst_create $block $master "[$inst getName]_clone$group"]
            foreach pin {CLK ENA SE} {
                set net [[$inst findITerm $pin] getNet]
                if {$net eq "NULL"} { error "gate_clone: [$inst getName]/$pin is not connected" }
                [$copy findITerm $pin] connect $net
            }
            set net [odb::dbNet_create $block "[$out getName]_clone$group"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            set sum_x 0
            set sum_y 0
            foreach member $members {
                lassign $member x y term
                $term disconnect
                $term connect $net
                incr sum_x $x
                incr sum_y $y
            }
            $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
            $copy setPlacementStatus PLACED
            incr copies
        }
        puts "gate_clone: [$inst getName], $count sinks in $groups gates"
    }
    puts "gate_clone: $copies gate copies"
}
