# ----------------------------------------------------------------------------
# useful_skew.tcl
# Later clock edges at registers that capture a setup-critical path;
# sourced by route_fix2.tcl
# ----------------------------------------------------------------------------

# The top's worst setup paths run from the crossbar's stream skid flops
# into its output registers. In the sign-off modes their launch clock
# arrives later than their capture clock: in run top_fix2b 615.9 ps
# against 530.0 ps at SS on gen_stream[3].u_skid.slot_ahead[0] to
# out0_data_reg[12], the branches parting just below the tree's root,
# so that the 5% clock derate counts on almost the whole of both. Sizing
# had reached +4.1 ps on the repair's estimates, and routing then took
# 13.4 ps of it (runs/top_fix2b.rst). A register at the end of such a
# path gets its clock through a buffer of its own (skew_buffer), which
# delays its capture edge by that buffer's delay, where:
#   - its setup slack in func is below skew_below_ps;
#   - every path that it launches keeps over skew_launch_room_ps of
#     setup slack in func and shift, since those paths lose the same delay;
#   - every functional path into its D pin keeps over skew_hold_room_ps
#     of hold slack in func, since hold repair on that pin would take back
#     what the buffer gives. A BUFx4 (SLVT) driving one flop delays it by
#     about 20 ps at SS and 13 to 16 ps at FF, so 30 ps leave the hold margin
#     of 10 ps. Its scan input is left to the hold repair
#     that follows (one hold buffer on a chain link does not touch a
#     functional path).
# The registers of one clock leaf share one buffer, placed at their
# centroid. At most skew_max_buffers are added, the worst endpoints
# first. Their names are left in ::skew_buffers. The caller loads the
# modes (load_mode) and legalises.

if {![info exists skew_below_ps]}    { set skew_below_ps 20 }
if {![info exists skew_launch_room_ps]} { set skew_launch_room_ps 40 }
if {![info exists skew_hold_room_ps]}   { set skew_hold_room_ps 30 }
if {![info exists skew_buffer]}      { set skew_buffer BUFx4_ASAP7_75t_SL }
if {![info exists skew_max_buffers]} { set skew_max_buffers 48 }
if {![info exists skew_max_paths]}   { set skew_max_paths 400 }

# Worst slack of the paths that the query finds, or a large number if none
proc skew_worst_slack {args} {
    set worst 1e9
    foreach path [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# The flip-flop of an endpoint pin, or "" if it is none (clock gates,
# latches, SRAMs and partitions are left alone)
proc skew_register {pin} {
    set dbinst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set master [[$dbinst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} { return "" }
    return $dbinst
}

# The clock pin of a flip-flop, if it is on a clock net
proc skew_clock_term {dbinst} {
    set term [$dbinst findITerm CLK]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { return "" }
    if {[[$term getNet] getSigType] ne "CLOCK"} { return "" }
    return $term
}

proc skew_term_pin {term} {
    return [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
}

# Returns the number of buffers added
proc add_capture_skew {} {
    load_mode func
    set ends [find_timing_paths -path_delay max -group_path_count $::skew_max_paths \
                  -endpoint_path_count 1 -slack_max [expr {$::skew_below_ps}] -sort_by_slack]
    set candidates {}
    set seen [dict create]
    foreach path $ends {
        set pin [get_property $path endpoint]
        set slack [get_property $path slack]
        set dbinst [skew_register $pin]
        if {$dbinst eq ""} continue
        set name [$dbinst getName]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set clock [skew_clock_term $dbinst]
        if {$clock eq ""} continue
        lappend candidates [list $name $dbinst $clock $slack]
    }
    puts "useful_skew: [llength $candidates] registers capture paths under $::skew_below_ps ps in func"

    # Room on the register's own launch paths and at its D pin
    set room [dict create]
    foreach mode {func shift} {
        load_mode $mode
        foreach entry $candidates {
            lassign $entry name dbinst clock slack
            set launch [skew_worst_slack -path_delay max -from [skew_term_pin $clock]]
            set previous [expr {[dict exists $room $name] ? [dict get $room $name] : 1e9}]
            dict set room $name [expr {min($previous, $launch)}]
        }
    }
    load_mode func
    set chosen {}
    foreach entry $candidates {
        lassign $entry name dbinst clock slack
        set d_pin [get_pins -quiet $name/D]
        set hold [expr {$d_pin eq "" ? 1e9 : [skew_worst_slack -path_delay min -to $d_pin]}]
        set launch [dict get $room $name]
        if {$launch <= $::skew_launch_room_ps || $hold <= $::skew_hold_room_ps} {
            puts [format "useful_skew: %s (setup %.1f ps) left: launch slack %.1f ps, D hold slack %.1f ps" \
                      $name $slack $launch $hold]
            continue
        }
        lappend chosen $entry
    }

    # One buffer for the chosen registers of each leaf, worst leaves first
    set leaves [dict create]
    foreach entry $chosen {
        lassign $entry name dbinst clock slack
        dict lappend leaves [[$clock getNet] getName] $entry
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set added 0
    set ::skew_buffers {}
    foreach {leaf entries} $leaves {
        if {$added >= $::skew_max_buffers} {
            puts "useful_skew: buffer limit of $::skew_max_buffers reached"
            break
        }
        set pins {}
        set sx 0.0
        set sy 0.0
        set worst 1e9
        foreach entry $entries {
            lassign $entry name dbinst clock slack
            lappend pins [skew_term_pin $clock]
            lassign [$clock getAvgXY] found x y
            if {!$found} { lassign [$dbinst getLocation] x y }
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            set worst [expr {min($worst, $slack)}]
        }
        set count [llength $entries]
        set location [list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]]
        incr added
        # insert_buffer appends a number to the names given
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $::skew_buffer -load_pins $pins \
            -location $location -buffer_name fix2_skew_$added -net_name fix2_skew_net_$added]]
        if {$buffer eq "NULL"} { error "useful_skew: insert_buffer returned no instance on leaf $leaf" }
        set net [[$buffer findITerm Y] getNet]
        if {$net eq "NULL"} { error "useful_skew: [$buffer getName] drives no net" }
        $net setSigType CLOCK
        lappend ::skew_buffers [$buffer getName]
        puts [format "useful_skew: %s on leaf %s for %d registers (worst setup %.1f ps) at (%.1f, %.1f)" \
                  [$buffer getName] $leaf $count $worst {*}$location]
    }
    puts "useful_skew: $added buffers for [llength $chosen] registers"
    return $added
}
