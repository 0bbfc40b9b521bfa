# ----------------------------------------------------------------------------
# eco_nets.tcl
# Bookkeeping of a repair on a routed database; sourced by route_fix.tcl,
# route_fix2.tcl and route_fix3.tcl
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
    set ::eco_before_places [dict create]
    foreach inst [$block getInsts] {
        dict set ::eco_before_insts [$inst getName] [[$inst getMaster] getName]
        dict set ::eco_before_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
}

# A master's outline, pins and obstructions. Two masters with the same
# shapes (the threshold-voltage flavours of one cell) take each other's
# place without a change to any shape.
proc eco_master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] \
                                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        lappend shapes [list OBS [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}

# The cells whose shapes are new where they stand: added, moved, turned,
# or given a master of other shapes. Every other cell stands as it stood
# while the kept wires were routed beside it.
proc eco_placed_cells {} {
    set db [ord::get_db]
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_before_insts $name]} { lappend names $name; continue }
        if {[dict get $::eco_before_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
            lappend names $name
            continue
        }
        set before [dict get $::eco_before_insts $name]
        set after  [[$inst getMaster] getName]
        if {$before eq $after} continue
        if {[eco_master_shapes [$db findMaster $before]] ne [eco_master_shapes [$inst getMaster]]} {
            lappend names $name
        }
    }
    return $names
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

# Returns the number of nets whose wires were taken off. The names that
# eco_placed_cells gives are kept in the database, as the block's string
# property eco_placed_cells, for held routing (route_hold.tcl).
proc eco_take_off_wires {} {
    set block [ord::get_db_block]
    set placed [eco_placed_cells]
    set property [odb::dbStringProperty_find $block eco_placed_cells]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $block eco_placed_cells $placed
    } else {
        $property setValue $placed
    }
    puts "eco_nets: [llength $placed] cells placed anew"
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
