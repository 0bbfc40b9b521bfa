# ----------------------------------------------------------------------------
# mesh.tcl
# More straps on the top's M8 and M9 supply mesh, on a routed database
# ----------------------------------------------------------------------------

# add_mesh_straps SHIFTS: for each supply net, a copy of every M8 strap
# moved up by each shift (um) and of every M9 strap moved right by it,
# where the copy lies inside the die and clear of every other M8 or M9
# shape. Each new crossing of a net's M8 and M9 straps gets the net's
# M8-to-M9 via array, and each crossing of a new M8 strap with the net's
# M7 straps its M7-to-M8 array, where the M7 strap covers the whole array.
# The vias are the ones that the grid generator drew at the floorplan, so
# the new crossings are drawn as the old ones. No signal routes on M8 or
# M9, so no wire moves.
proc add_mesh_straps {shifts} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set dbu   [$tech getDbUnitsPerMicron]
    set die   [$block getDieArea]
    set m8    [$tech findLayer M8]
    set m9    [$tech findLayer M9]
    set nets  {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} { lappend nets $net }
    }
    if {[llength $nets] != 2} { error "mesh: [llength $nets] supply nets, expected 2" }

    # Shapes of each net by layer, and the via of each cut layer
    set all {M8 {} M9 {}}
    foreach net $nets {
        set name [$net getName]
        foreach layer {M7 M8 M9} { set boxes($name,$layer) {} }
        foreach cut {via7_8 via8_9} { set sites($name,$cut) {} }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia]} {
                    set via [$box getBlockVia]
                    if {$via eq "NULL"} continue
                    foreach cut {via7_8 via8_9} {
                        if {[string match ${cut}_* [$via getName]]} {
                            set vias($name,$cut) $via
                            lappend sites($name,$cut) [list {*}[$box getViaXY]]
                        }
                    }
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {$layer ni {M7 M8 M9}} continue
                set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend boxes($name,$layer) $rect
                if {$layer in {M8 M9}} { dict lappend all $layer $rect }
            }
        }
        foreach cut {via7_8 via8_9} {
            if {![info exists vias($name,$cut)]} { error "mesh: $name has no $cut array to copy" }
        }
        foreach layer {M8 M9} {
            if {![llength $boxes($name,$layer)]} { error "mesh: $name has no $layer strap" }
        }
    }

    # The spacing between the nets' straps as drawn
    set space [expr {round(0.4 * $dbu)}]

    set added_straps 0
    set added_vias 0
    foreach net $nets {
        set name [$net getName]
        set wire [odb::dbSWire_create $net ROUTED]
        set new {M8 {} M9 {}}
        foreach shift $shifts {
            set d [expr {round($shift * $dbu)}]
            foreach layer {M8 M9} {
                foreach rect $boxes($name,$layer) {
                    lassign $rect x0 y0 x1 y1
                    if {$layer eq "M8"} {
                        set copy [list $x0 [expr {$y0 + $d}] $x1 [expr {$y1 + $d}]]
                    } else {
                        set copy [list [expr {$x0 + $d}] $y0 [expr {$x1 + $d}] $y1]
                    }
                    lassign $copy cx0 cy0 cx1 cy1
                    if {$cx0 < [$die xMin] || $cy0 < [$die yMin] || $cx1 > [$die xMax] || $cy1 > [$die yMax]} continue
                    set clear 1
                    foreach other [dict get $all $layer] {
                        lassign $other ox0 oy0 ox1 oy1
                        if {$cx0 < $ox1 + $space && $ox0 < $cx1 + $space && $cy0 < $oy1 + $space && $oy0 < $cy1 + $space} {
                            set clear 0
                            break
                        }
                    }
                    if {!$clear} continue
                    odb::dbSBox_create $wire [$tech findLayer $layer] {*}$copy STRIPE
                    dict lappend new $layer $copy
                    dict lappend all $layer $copy
                    incr added_straps
                }
            }
        }

        # M8-to-M9 arrays at every crossing that has none
        set taken {}
        foreach site $sites($name,via8_9) { dict set taken $site 1 }
        foreach h [concat $boxes($name,M8) [dict get $new M8]] {
            lassign $h hx0 hy0 hx1 hy1
            set y [expr {($hy0 + $hy1) / 2}]
            foreach v [concat $boxes($name,M9) [dict get $new M9]] {
                lassign $v vx0 vy0 vx1 vy1
                set x [expr {($vx0 + $vx1) / 2}]
                if {$x < $hx0 || $x > $hx1 || $y < $vy0 || $y > $vy1} continue
                if {[dict exists $taken [list $x $y]]} continue
                odb::dbSBox_create $wire $vias($name,via8_9) $x $y STRIPE
                dict set taken [list $x $y] 1
                incr added_vias
            }
        }

        # M7-to-M8 arrays under the new M8 straps
        set via $vias($name,via7_8)
        set bbox [$via getBBox]
        set half_y [expr {([$bbox yMax] - [$bbox yMin]) / 2}]
        foreach h [dict get $new M8] {
            lassign $h hx0 hy0 hx1 hy1
            set y [expr {($hy0 + $hy1) / 2}]
            foreach v $boxes($name,M7) {
                lassign $v vx0 vy0 vx1 vy1
                set x [expr {($vx0 + $vx1) / 2}]
                if {$x < $hx0 || $x > $hx1 || $y - $half_y < $vy0 || $y + $half_y > $vy1} continue
                odb::dbSBox_create $wire $via $x $y STRIPE
                incr added_vias
            }
        }
    }
    puts "mesh: $added_straps straps and $added_vias via arrays added on M8 and M9"
    return $added_straps
}
