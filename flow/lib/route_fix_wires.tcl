# ----------------------------------------------------------------------------
# route_fix_wires.tcl
# Routing of the repaired nets, fill and mesh straps
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/mesh.tcl
source flow/lib/route_check.tcl
source flow/lib/route_hold.tcl

# FIX_ROUND names the repair round whose database is routed: 1 (default)
# for route_fix.tcl's routed_fix_placed, written as routed_fix; 2 for
# route_fix2.tcl's routed_fix2_placed, written as routed_fix2; 3 for
# route_fix3.tcl's routed_fix3_placed, written as routed_fix3.
set round  [expr {[info exists ::env(FIX_ROUND)] ? $::env(FIX_ROUND) : 1}]
if {$round ni {1 2 3}} { error "route_fix_wires: unknown round $round" }
set suffix [expr {$round == 1 ? "" : $round}]

# Held routing (route_hold.tcl), where a block's setup sets
# fix_route_hold, runs one pass a session: the global router, run twice in
# one session on nets that changed between held and routed, gave guides
# that the detailed router rejected (DRT-0218, not connected to the
# design). A pass that leaves work for another writes the database to
# route_fixN_pass.odb and what the next pass routes to route_fixN_pass.txt,
# and ends the session with exit code 4; the stage's recipe runs it again,
# and the next session starts from that database. The recipe deletes both
# files before the stage's first session.
set hold [expr {[info exists fix_route_hold] && $fix_route_hold}]
set pass_db  $out_dir/route_fix${suffix}_pass.odb
set pass_txt $out_dir/route_fix${suffix}_pass.txt
set resumed [expr {$hold && [file exists $pass_db]}]
if {$resumed} {
    if {![file exists $pass_txt]} { error "route_fix_wires: $pass_db without $pass_txt" }
    read_db $pass_db
} else {
    read_db $out_dir/routed_fix${suffix}_placed.odb
}
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set block [ord::get_db_block]

# ============================================================================
# Routing
# ============================================================================

# The repair stage took the wires off every changed net; the other nets
# keep theirs. With fix_route_hold, the nets that keep their wires are
# held, so that global and detailed routing route only the changed nets;
# otherwise the detailed router routes the whole block again.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
if {!$hold} {
    pin_access
    global_route -congestion_report_file $out_dir/congestion_fix$suffix.rpt -congestion_iterations 100
}

# The router can stop with DRT-1231 (a pin without an access point) on a
# net that was not changed: in one run on two scan inputs, in its third
# iteration after 1 h 33 min; in another on one in its first iteration
# and, after the retry, on another in the retry's third. The wires of
# every net on the instances that a block's setup names
# (fix_clear_instances; fix2_clear_instances and fix3_clear_instances for
# the later rounds) are taken off as well. A retry in the same session,
# with the wires of the stopping pin's instance taken off, did not
# converge (635 and 567 violations in runs clean_make and west_rows),
# while a new session with that instance on the list routed clean. So a
# stop names its instances in route_fixN_access.txt and ends the session
# with exit code 3; the stage's recipe runs it again, and each session
# clears the instances of that file too. The recipe deletes the file
# before the stage's first session.
proc clear_instance_nets {names} {
    set cleared 0
    foreach name $names {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} { error "route_fix_wires: no instance $name" }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

proc route_logged {log} {
    file delete -force $::out_dir/route_fix${::suffix}_drc.rpt
    utl::redirectFileBegin $log
    set failed [catch {detailed_route -output_drc $::out_dir/route_fix${::suffix}_drc.rpt -droute_end_iter 64 -verbose 1} message]
    utl::redirectFileEnd
    puts [exec tail -n 30 $log]
    if {$failed} { return $message }
    return ""
}

set clear_list [expr {$round == 1 ? "fix_clear_instances" : "fix${round}_clear_instances"}]
if {![info exists $clear_list]} { set $clear_list {} }
set clear_names [set $clear_list]
set access_file $out_dir/route_fix${suffix}_access.txt
if {[file exists $access_file]} {
    set handle [open $access_file]
    set found [split [string trim [read $handle]] "\n"]
    close $handle
    puts "route_fix_wires: [llength $found] instances from earlier stops of this stage: [join $found {, }]"
    lappend clear_names {*}$found
}
puts "route_fix_wires: wires of [clear_instance_nets $clear_names] nets on [llength $clear_names] named instances taken off"
# A stop of the router on DRT-1231 ends the session (see above); any other
# failure stops the stage.
proc route_failure {failure log} {
    if {[string match *DRT-1231* $failure]} {
        set text [read [set handle [open $log]]]
        close $handle
        set names {}
        foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
            # the log gives the database's name, brackets escaped as in findInst
            lappend names [string range $pin 0 [expr {[string last / $pin] - 1}]]
        }
        if {![llength $names]} { error "route_fix_wires: DRT-1231 without a pin name in the log: $failure" }
        set handle [open $::access_file a]
        foreach name $names { puts $handle $name }
        close $handle
        puts "route_fix_wires: DRT-1231 on [join $names {, }]; listed in $::access_file for the next session"
        exit 3
    }
    if {$failure ne ""} { error "route_fix_wires: detailed routing failed: $failure" }
}

# The number of violations in the router's report
proc report_violations {file} {
    if {![file exists $file]} { error "route_fix_wires: no router report $file" }
    set handle [open $file]
    set count [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
    return $count
}

# Ends a held pass's session and leaves the next pass to the next one:
# pass is the next pass's number, antenna whether diodes have been
# placed, regions and nets what it routes (nets by name).
proc next_pass {pass antenna regions nets} {
    set handle [open $::pass_txt w]
    puts $handle "pass $pass"
    puts $handle "antenna $antenna"
    foreach region $regions { puts $handle "region $region" }
    foreach name $nets { puts $handle [list net $name] }
    close $handle
    write_db $::pass_db
    puts "route_fix_wires: held pass $pass left to the next session: [llength $regions] regions, [llength $nets] nets"
    exit 4
}

# The cells and diodes placed since a snapshot of locations (a dict from
# instance name to location and orientation): new cells and moved ones
proc placed_since {before} {
    set names {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] &&
            [dict get $before $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
        lappend names $name
    }
    return $names
}

# Takes the wires off the regular nets of the named instances and off the
# named nets; returns their number
proc take_off {instances nets} {
    set count 0
    foreach name $instances {
        foreach term [[$::block findInst $name] getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    foreach name $nets {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { error "route_fix_wires: no net $name" }
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}

set report $out_dir/route_fix${suffix}_drc.rpt
if {![info exists fix_hold_passes]} { set fix_hold_passes 5 }
if {$hold} {
    # This session's pass: the first routes the nets without wires and
    # those that meet the cells that the repair stage placed anew
    # (eco_nets.tcl); a later one the nets that its session file names,
    # and those that meet its regions.
    if {$resumed} {
        set handle [open $pass_txt]
        set pass 0
        set antenna 0
        set regions {}
        set nets {}
        foreach line [split [string trim [read $handle]] "\n"] {
            switch -- [lindex $line 0] {
                pass    { set pass [lindex $line 1] }
                antenna { set antenna [lindex $line 1] }
                region  { lappend regions [lrange $line 1 end] }
                net     { lappend nets [lindex $line 1] }
                default { error "route_fix_wires: unparsed line of $pass_txt: $line" }
            }
        }
        close $handle
        if {$pass < 2} { error "route_fix_wires: $pass_txt names no pass" }
        puts "route_fix_wires: held pass $pass, wires of [take_off {} $nets] nets taken off"
    } else {
        set property [odb::dbStringProperty_find $block eco_placed_cells]
        if {$property eq "NULL"} { error "route_fix_wires: the database names no cells placed anew (eco_placed_cells)" }
        set pass 1
        set antenna 0
        set regions [hold_cell_regions [$property getValue]]
    }
    set held [hold_routed_nets $out_dir/route_fix${suffix}_hold.def $regions]
    if {$::hold_to_route} {
        global_route -congestion_report_file $out_dir/congestion_fix${suffix}_pass$pass.rpt -congestion_iterations 100
        set log $out_dir/route_fix${suffix}_drt_pass$pass.log
        route_failure [route_logged $log] $log
    } else {
        # The router stops (DRT-0626) with nothing to route; the report
        # of the pass before stands.
        puts "route_fix_wires: held pass $pass has no net to route"
    }
    release_held_nets $held
    set count [report_violations $report]
    puts "route_fix_wires: held pass $pass left $count violations"
    # The router cannot move a held wire, so where violations are left,
    # the nets that they name and those around them are routed again in
    # the next pass, with every other net held. The report of the last
    # pass stands.
    if {$count && $pass < $fix_hold_passes} {
        lassign [hold_marker_regions $report] regions nets
        next_pass [expr {$pass + 1}] $antenna $regions [lmap net $nets {$net getName}]
    }
    # Diodes, once: their nets, those of any cell that their placement
    # moved, and those that meet such a cell are routed in the next pass.
    if {!$count && !$antenna && [check_antennas]} {
        set before [dict create]
        foreach inst [$block getInsts] { dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]] }
        repair_antennas
        set placed [placed_since $before]
        puts "route_fix_wires: [llength $placed] diodes placed or cells moved, wires of [take_off $placed {}] nets taken off"
        if {[llength $placed]} { next_pass [expr {$pass + 1}] 1 [hold_cell_regions $placed] {} }
    }
} else {
    set log $out_dir/route_fix${suffix}_drt.log
    route_failure [route_logged $log] $log
    if {[check_antennas]} {
        repair_antennas
        file delete -force $report
        detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    }
}
check_route_report $report

# ============================================================================
# Fill and supply
# ============================================================================

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins
# The first round adds the straps; the second finds them in its database.
if {$round == 1 && [info exists mesh_shifts]} { add_mesh_straps $mesh_shifts }
write_stage routed_fix$suffix
