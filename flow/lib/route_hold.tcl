# ----------------------------------------------------------------------------
# route_hold.tcl
# Held routing: the detailed router of a repair round routes only the nets
# that the round took the wires off, around the others' wires
# ----------------------------------------------------------------------------
#
# No block sets fix_route_hold. The detailed router does not judge corner
# spacing against a held (special) wire: on the partition's repair round,
# held routing left markers of rules M2.S.6 and M3.S.6 of the kit's deck
# beside 39 of 40 places tried, where the router had reported none
# (runs/held_pass.rst).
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

# A kept wire is fixed for the router, which can neither move it nor
# clear a rule that it breaks. So a net whose wire meets a region where
# the layout changed is routed again instead of held. A region is a box
# with the routing levels that it covers, {x1 y1 x2 y2 low high} in
# database units; a via meets it where its box does and one of its two
# metal levels lies in the range. hold_regions bins the regions into
# squares of hold_bin_um.
set hold_bin_um 2.0

proc hold_regions {regions} {
    set block [ord::get_db_block]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set ::hold_bin [expr {round($::hold_bin_um * $dbu)}]
    set ::hold_bins [dict create]
    foreach region $regions {
        lassign $region x1 y1 x2 y2
        for {set bx [expr {$x1 / $::hold_bin}]} {$bx <= $x2 / $::hold_bin} {incr bx} {
            for {set by [expr {$y1 / $::hold_bin}]} {$by <= $y2 / $::hold_bin} {incr by} {
                dict lappend ::hold_bins $bx,$by $region
            }
        }
    }
}

# The regions of cells placed anew: each cell's outline grown by
# margin_um, on M1 to M3, the layers of the cells' pins and of the vias
# and wires that reach them. A kept wire there could block a new pin, or
# break a rule beside it.
proc hold_cell_regions {names {margin_um 0.1}} {
    set block [ord::get_db_block]
    set margin [expr {round($margin_um * [[$block getTech] getDbUnitsPerMicron])}]
    set regions {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "route_hold: no instance $name among the cells placed anew" }
        set box [$inst getBBox]
        lappend regions [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}] 1 3]
    }
    return $regions
}

# The regions of the violations that a detailed routing left, from its
# -output_drc report: each marker's box grown by margin_um, on every
# level. Returns {regions nets}, nets being the regular nets that the
# markers name. A report entry that does not parse stops the stage.
proc hold_marker_regions {file {margin_um 0.5}} {
    set block [ord::get_db_block]
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set top [[$block getTech] getRoutingLayerCount]
    set handle [open $file]
    set text [read $handle]
    close $handle
    set entries [regexp -all -line {^\s*violation type:} $text]
    set regions {}
    set nets {}
    foreach {- srcs x0 y0 x1 y1} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
        lappend regions [list [expr {round(($x0 - $margin_um) * $dbu)}] [expr {round(($y0 - $margin_um) * $dbu)}] \
                              [expr {round(($x1 + $margin_um) * $dbu)}] [expr {round(($y1 + $margin_um) * $dbu)}] 1 $top]
        foreach {- name} [regexp -all -inline {net:(\S+)} $srcs] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
        }
    }
    if {[llength $regions] != $entries} {
        error "route_hold: [llength $regions] of $entries violations of $file parsed"
    }
    return [list $regions [lsort -unique $nets]]
}

# Whether a box on levels low to high meets a region
proc hold_meets_region {x1 y1 x2 y2 low high} {
    for {set bx [expr {$x1 / $::hold_bin}]} {$bx <= $x2 / $::hold_bin} {incr bx} {
        for {set by [expr {$y1 / $::hold_bin}]} {$by <= $y2 / $::hold_bin} {incr by} {
            if {![dict exists $::hold_bins $bx,$by]} continue
            foreach region [dict get $::hold_bins $bx,$by] {
                lassign $region rx1 ry1 rx2 ry2 rlow rhigh
                if {$x1 < $rx2 && $x2 > $rx1 && $y1 < $ry2 && $y2 > $ry1 && $low <= $rhigh && $high >= $rlow} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Gives one net's wire and its patches (hold_patches) to a new special
# wire and returns the number of boxes; returns -1, and gives nothing,
# where a box meets a region of hold_regions.
proc hold_net {net patches} {
    set wire [$net getWire]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set pshape [odb::new_dbWirePathShape]
    $itr begin $wire
    set shapes {}
    set meets 0
    while {!$meets && [$itr getNextPath $path]} {
        while {[$itr getNextShape $pshape]} {
            set shape [odb::dbWirePathShape_shape_get $pshape]
            set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set bbox [$via getBBox]
                lappend shapes [list via $via [expr {[$shape xMin] - [$bbox xMin]}] \
                                    [expr {[$shape yMin] - [$bbox yMin]}]]
                set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
            } else {
                set layer [$shape getTechLayer]
                lappend shapes [list box $layer {*}$box]
                set levels [list [$layer getRoutingLevel] [$layer getRoutingLevel]]
            }
            if {[hold_meets_region {*}$box {*}$levels]} { set meets 1; break }
        }
    }
    odb::delete_dbWirePathShape $pshape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $itr
    foreach patch $patches {
        if {$meets} break
        lassign $patch layer x1 y1 x2 y2
        lappend shapes [list box $layer $x1 $y1 $x2 $y2]
        set level [$layer getRoutingLevel]
        if {[hold_meets_region $x1 $y1 $x2 $y2 $level $level]} { set meets 1 }
    }
    if {$meets} { return -1 }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape - via x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape - layer x1 y1 x2 y2
            odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
        }
    }
    return [llength $shapes]
}

# The router's patches of each net, read from the NETS section of a DEF
# written from the same database: a dict from net to a list of
# {layer x1 y1 x2 y2}.
proc hold_patches {def_file} {
    set block [ord::get_db_block]
    set units [[$block getTech] getDbUnitsPerMicron]
    set handle [open $def_file]
    set in_nets 0
    set net NULL
    set patches [dict create]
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
        set layer [[$block getTech] findLayer $layer_name]
        if {$layer eq "NULL"} { error "route_hold: patch on an unknown layer: $line" }
        dict lappend patches [$net getName] [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
                                                 [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
    close $handle
    if {!$in_nets} { error "route_hold: no NETS section in $def_file" }
    return $patches
}

# Holds every regular net with a wire but those whose wires meet one of
# regions (see hold_regions), whose wires are taken off; returns the held
# nets, and sets hold_to_route to the number of nets left to route. The
# DEF for the patches is written to def_file.
proc hold_routed_nets {def_file regions} {
    hold_regions $regions
    write_def $def_file
    set patches [hold_patches $def_file]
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
    set released 0
    set patched 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        if {[$net getWire] eq "NULL"} {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr free }
            continue
        }
        set own {}
        if {[dict exists $patches [$net getName]]} { set own [dict get $patches [$net getName]] }
        set count [hold_net $net $own]
        if {$count < 0} {
            odb::dbWire_destroy [$net getWire]
            incr released
            continue
        }
        incr boxes $count
        incr patched [llength $own]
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
    set ::hold_to_route [expr {$free + $released}]
    puts "route_hold: [llength $held] nets held ($boxes boxes, $patched of them patches), $free nets to route,\
          $released more in [llength $regions] regions of change"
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
