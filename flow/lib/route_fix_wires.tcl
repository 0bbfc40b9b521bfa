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

read_db $out_dir/routed_fix${suffix}_placed.odb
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
# keep theirs. Where a block's setup sets fix_route_hold, the nets that
# keep their wires are held (route_hold.tcl), so that global and detailed
# routing route only the changed nets; otherwise the detailed router
# routes the whole block again.
set hold [expr {[info exists fix_route_hold] && $fix_route_hold}]
set held {}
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
if {$hold} {
    set held [hold_routed_nets $out_dir/route_fix${suffix}_hold.def]
    global_route -congestion_report_file $out_dir/congestion_fix$suffix.rpt -congestion_iterations 100
}
set failure [route_logged $out_dir/route_fix${suffix}_drt.log]
if {[string match *DRT-1231* $failure]} {
    set text [read [set handle [open $out_dir/route_fix${suffix}_drt.log]]]
    close $handle
    set names {}
    foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text] {
        # the log gives the database's name, brackets escaped as in findInst
        lappend names [string range $pin 0 [expr {[string last / $pin] - 1}]]
    }
    if {![llength $names]} { error "route_fix_wires: DRT-1231 without a pin name in the log: $failure" }
    set handle [open $access_file a]
    foreach name $names { puts $handle $name }
    close $handle
    puts "route_fix_wires: DRT-1231 on [join $names {, }]; listed in $access_file for the next session"
    exit 3
}
if {$failure ne ""} { error "route_fix_wires: detailed routing failed: $failure" }
if {$hold} { release_held_nets $held }
if {[check_antennas]} {
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
    repair_antennas
    file delete -force $out_dir/route_fix${suffix}_drc.rpt
    if {$hold} {
        # The nets that got a diode are routed again, the others held.
        set diode_nets 0
        foreach inst [$block getInsts] {
            if {[dict exists $before [$inst getName]]} continue
            foreach term [$inst getITerms] {
                set net [$term getNet]
                if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
                odb::dbWire_destroy [$net getWire]
                incr diode_nets
            }
        }
        puts "route_fix_wires: [expr {[llength [$block getInsts]] - [dict size $before]}] diodes, $diode_nets nets to route again"
        set held [hold_routed_nets $out_dir/route_fix${suffix}_hold.def]
        global_route -congestion_iterations 100
    }
    detailed_route -output_drc $out_dir/route_fix${suffix}_drc.rpt -droute_end_iter 64 -verbose 1
    if {$hold} { release_held_nets $held }
}
check_route_report $out_dir/route_fix${suffix}_drc.rpt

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
