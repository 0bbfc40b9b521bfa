# ----------------------------------------------------------------------------
# slew_repeaters.tcl
# Repeaters by distance on the nets that the extracted routed database
# shows over the slew or capacitance limit; sourced by route_fix.tcl
# ----------------------------------------------------------------------------

# repair_design sizes its buffers on the platform's wire estimate (32 ohm
# and 0.17 fF a micron). The routed top reads up to three times that on
# long nets that the router put on M2 to M4: after the sizing repair of
# route_fix.tcl a BUFx24 still drove 150 um to one flop's D pin with a
# 560 ps edge at the slow corner (limit 250), and 61 pins stayed over the
# limit (flow at b0f9d54). These procedures mend such nets by geometry
# rather than by estimate:
#   - a net whose farthest load lies over slew_reach_um from its driver
#     gets a chain of repeaters, evenly spaced on the line from the driver
#     to the centroid of the loads beyond that reach, the last driving
#     those loads;
#   - a net whose loads all lie within reach gets one buffer after its
#     driver, driving every load.
# Clock nets are left to the tree. The caller legalises the new cells and
# takes the wires off the changed nets.

if {![info exists slew_reach_um]} { set slew_reach_um 50 }
if {![info exists slew_repeater]} { set slew_repeater BUFx6f_ASAP7_75t_SL }
if {![info exists slew_driver]}   { set slew_driver BUFx12f_ASAP7_75t_SL }

# Pins over the slew or capacitance limit in the loaded mode, from the
# checker's own report (written to FILE); a violator line that does not
# parse stops the run.
proc limit_violators {file} {
    report_check_types -max_slew -max_capacitance -violators > $file
    set text [read [set handle [open $file]]]
    close $handle
    set pins {}
    foreach line [split $text \n] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            error "slew_repeaters: unparsed report line: $line"
        }
        lappend pins $pin
    }
    return $pins
}

# The signal nets of the named pins and ports, as a dict of name to dbNet
proc limit_nets {names} {
    set nets [dict create]
    foreach name $names {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { error "slew_repeaters: no pin or port $name" }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} { error "slew_repeaters: $name is on no net" }
        set dbnet [sta::sta_to_db_net $net]
        if {[$dbnet getSigType] eq "CLOCK"} {
            puts "slew_repeaters: $name is on clock net [$dbnet getName], left to the tree"
            continue
        }
        dict set nets [$dbnet getName] $dbnet
    }
    return $nets
}

# Location of an instance terminal in um
proc slew_term_xy {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        lassign [[$term getInst] getLocation] x y
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Repeaters on each net of the dict; the intended place of each new
# repeater is kept in ::slew_intended (instance name to x y in um)
proc add_slew_repeaters {nets} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set repeaters 0
    set drivers 0
    array unset ::slew_intended
    foreach {name dbnet} $nets {
        set driver [$dbnet getFirstOutput]
        if {$driver ne "NULL"} {
            lassign [slew_term_xy $driver] dx dy
        } else {
            # A net driven from an input port
            set bterm [lindex [$dbnet getBTerms] 0]
            lassign [$bterm getFirstPinLocation] found bx by
            set dx [expr {double($bx) / $dbu}]
            set dy [expr {double($by) / $dbu}]
        }
        set far {}
        set reach 0
        set sx 0
        set sy 0
        foreach term [$dbnet getITerms] {
            if {$term eq $driver || ![$term isInputSignal]} continue
            lassign [slew_term_xy $term] x y
            set distance [expr {abs($x - $dx) + abs($y - $dy)}]
            set reach [expr {max($reach, $distance)}]
            if {$distance > $::slew_reach_um} {
                lappend far [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
            }
        }
        if {![llength $far]} {
            # Every load within reach: one strong buffer after the driver
            incr drivers
            insert_buffer -buffer_cell $::slew_driver -net [get_nets $name] \
                -buffer_name slew_drv_$drivers -net_name slew_drv_net_$drivers
            puts [format "slew_repeaters: %s reaches %.1f um; buffer slew_drv_%d after its driver" $name $reach $drivers]
            continue
        }
        set cx [expr {$sx / [llength $far]}]
        set cy [expr {$sy / [llength $far]}]
        set span [expr {abs($cx - $dx) + abs($cy - $dy)}]
        set count [expr {max(1, int(ceil($span / $::slew_reach_um)) - 1)}]
        # The repeater nearest the loads first; each next one drives the last
        set loads $far
        for {set i $count} {$i >= 1} {incr i -1} {
            set f [expr {double($i) / ($count + 1)}]
            set location [list [expr {$dx + $f * ($cx - $dx)}] [expr {$dy + $f * ($cy - $dy)}]]
            incr repeaters
            insert_buffer -buffer_cell $::slew_repeater -load_pins $loads -location $location \
                -buffer_name slew_rep_$repeaters -net_name slew_rep_net_$repeaters
            # The tool may add a suffix to the name: the new buffer is the
            # driver of the loads' net now
            set buffer [[[sta::sta_to_db_net [get_nets -of_objects [lindex $loads 0]]] getFirstOutput] getInst]
            set loads [get_pins "[$buffer getName]/A"]
            set ::slew_intended([$buffer getName]) $location
        }
        puts [format "slew_repeaters: %s reaches %.1f um; %d of its loads %.1f um away get %d repeaters" \
                  $name $reach [llength $far] $span $count]
    }
    puts "slew_repeaters: $repeaters repeaters, $drivers driver buffers"
}

# After legalisation: how far each repeater moved from its place on the line
proc report_repeater_moves {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set worst 0
    foreach {name location} [array get ::slew_intended] {
        lassign $location ix iy
        lassign [[$block findInst $name] getLocation] x y
        set moved [expr {abs($x / double($dbu) - $ix) + abs($y / double($dbu) - $iy)}]
        set worst [expr {max($worst, $moved)}]
        if {$moved > 10} { puts [format "slew_repeaters: %s legalised %.1f um from (%.1f, %.1f)" $name $moved $ix $iy] }
    }
    puts [format "slew_repeaters: largest move of a repeater %.1f um" $worst]
}
