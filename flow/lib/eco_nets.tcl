# ----------------------------------------------------------------------------
# eco_nets.tcl
# Bookkeeping of a repair on a routed database; sourced by route_fix.tcl
# and route_fix2.tcl
# ----------------------------------------------------------------------------

# eco_snapshot records each signal net's pins (instance, pin, master,
# location, orientation) and each instance's master before the repair.
# eco_legalise then locks every cell that was there before and kept its
# master, legalises the new and resized ones around them and releases the
# lock; eco_take_off_wires takes the wires off each net whose pins changed
# or moved, for the routing stage to route again.

proc eco_net_signature {net} {
    set pins {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        lappend pins [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                          {*}[$inst getLocation] [$inst getOrient]]
    }
    foreach term [$net getBTerms] { lappend pins [list PORT [$term getName]] }
    return [lsort $pins]
}

proc eco_snapshot {} {
    set block [ord::get_db_block]
    set ::eco_before_nets [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set ::eco_before_nets [$net getName] [eco_net_signature $net]
    }
    set ::eco_before_insts [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_before_insts [$inst getName] [[$inst getMaster] getName]
    }
}

# Returns the number of cells that were locked
proc eco_legalise {} {
    set block [ord::get_db_block]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_before_insts $name]} continue
        if {[dict get $::eco_before_insts $name] ne [[$inst getMaster] getName]} continue
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose
    return [llength $locked]
}

# Returns the number of nets whose wires were taken off
proc eco_take_off_wires {} {
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $::eco_before_nets $name] && [dict get $::eco_before_nets $name] eq [eco_net_signature $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    return $rerouted
}
