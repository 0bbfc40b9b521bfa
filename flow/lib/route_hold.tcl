# ----------------------------------------------------------------------------
# route_hold.tcl
# Held routing: the detailed router of a repair round routes only the nets
# that the round took the wires off, around the others' wires
# ----------------------------------------------------------------------------
#
# The detailed router reroutes every regular net of the die in its first
# iteration, however few nets a repair round changed. It reads a special
# net's special wires as fixed shapes and routes only regular nets, and the
# global router also routes only regular nets. hold_routed_nets therefore
# marks each regular net that still has its wire special and gives it a
# special wire with the same shapes. The router's write-back takes the
# wires off special nets too, so each held net's own wire is detached and
# kept aside meanwhile. After routing, release_held_nets takes the special
# wires off, attaches the kept wires again and makes the nets regular.
#
# The shapes are the database's own: its path iterator gives each segment
# as a rectangle, extensions included, and each via with its bounding box,
# from which the via's origin follows. The iterator leaves out the
# router's patches (a path's RECT), which no command of the session gives
# either; they are read from a DEF of the block, written for the purpose.

# Gives one net's wire to a new special wire; returns the number of boxes.
proc hold_net {net} {
    set wire [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    $itr begin $wire
    set boxes 0
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set bbox [$via getBBox]
                set x [expr {[$shape xMin] - [$bbox xMin]}]
                set y [expr {[$shape yMin] - [$bbox yMin]}]
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
    }
    odb::delete_dbWirePathShape $pshape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $itr
    return $boxes
}

# Adds the patches of the held nets, read from the NETS section of a DEF
# written from the same database; returns their number.
proc hold_patches {def_file} {
    set block [ord::get_db_block]
    set units [[$block getTech] getDbUnitsPerMicron]
    set handle [open $def_file]
    set in_nets 0
    set net NULL
    set patches 0
    while {[gets $handle line] >= 0} {
        if {!$in_nets} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units] && $def_units != $units} {
                error "route_hold: DEF units $def_units, database $units"
            }
            if {[string match "NETS *" $line]} { set in_nets 1 }
            continue
        }
        if {[string match "END NETS*" $line]} break
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            continue
        }
        if {[string first RECT $line] < 0} continue
        if {![regexp {(?:ROUTED|NEW) (\S+)[^(]*\( (-?\d+) (-?\d+)(?: -?\d+)? \) (?:MASK \d+ )?RECT (?:MASK \d+ )?\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
                  $line -> layer_name x y dx1 dy1 dx2 dy2]} {
            error "route_hold: unparsed patch line: $line"
        }
        if {$net eq "NULL"} { error "route_hold: patch of an unknown net: $line" }
        if {![$net isSpecial]} continue
        set swire [lindex [$net getSWires] 0]
        set layer [[$block getTech] findLayer $layer_name]
        odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
            [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
        incr patches
    }
    close $handle
    if {!$in_nets} { error "route_hold: no NETS section in $def_file" }
    return $patches
}

# Holds every regular net with a wire; returns the held nets. The DEF for
# the patches is written to def_file.
proc hold_routed_nets {def_file} {
    write_def $def_file
    # The router's write-back of access points crashed (signal 11 in
    # dbITerm::setAccessPoint) on a database that held the access points
    # of an earlier routing; it computes them again in any case.
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
    foreach ap [$block getAccessPoints] { odb::dbAccessPoint_destroy $ap }
    set ::held_guides [dict create]
    set ::held_wires [dict create]
    set held {}
    set boxes 0
    set free 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr free }
            continue
        }
        incr boxes [hold_net $net]
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        dict set ::held_guides [$net getName] $guides
        $net clearGuides
        set wire [$net getWire]
        $wire detach
        dict set ::held_wires [$net getName] $wire
        $net setSpecial
        lappend held $net
    }
    set patches [hold_patches $def_file]
    puts "route_hold: [llength $held] nets held ($boxes boxes, $patches patches), $free nets to route"
    return $held
}

# Takes the special wires off the held nets, makes them regular again
# and gives them back their guides.
proc release_held_nets {held} {
    foreach net $held {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        if {[$net getWire] ne "NULL"} { error "route_hold: held net [$net getName] got a wire" }
        [dict get $::held_wires [$net getName]] attach $net
        if {[llength [$net getGuides]]} { error "route_hold: held net [$net getName] got guides" }
        foreach guide [dict get $::held_guides [$net getName]] {
            lassign $guide layer via_layer x1 y1 x2 y2 congested jumper term
            set new [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
            $new setIsJumper $jumper
            $new setIsConnectedToTerm $term
        }
    }
    puts "route_hold: [llength $held] held nets released"
}
