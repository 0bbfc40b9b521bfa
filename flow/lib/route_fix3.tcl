# ----------------------------------------------------------------------------
# route_fix3.tcl
# Slew round on the second repair round's routed and extracted database
# ----------------------------------------------------------------------------

# The second round (route_fix2.tcl) repairs slew on the first round's
# extraction, but the nets that it changes are timed there on placement
# estimates, and the router then puts some of them on M2 to M4 at up to
# three times the estimated resistance. In the whole sign-off run of run
# clean_make five pins stood over the 250 ps limit at SS after that round:
# three on stages across the west channel, two on nets of 122 and 163 um
# in the north strip whose drivers or loads the round had resized. This
# round reads the routed second round's extraction (extract.tcl, whose
# extraction of that run's final database read sign-off's 287.5 ps at
# _26815_/A1), finds the pins
# over fix3_slew_limit ps (a little under the specification's 250 ps, for
# the difference that a new route makes) in the sign-off modes func and
# shift, and gives their nets buffers at their loads' clusters or
# repeaters by distance (slew_repeaters.tcl);
# then it repairs setup and hold where they have less than the round's
# margins. Unchanged cells are locked while the new and resized ones are
# legalised, and only the changed nets lose their wires;
# route_fix_wires.tcl (FIX_ROUND=3) routes them again.

source flow/lib/common.tcl
source flow/lib/eco_nets.tcl
source flow/lib/slew_repeaters.tcl
source flow/lib/modes.tcl

read_db $out_dir/routed_fix2.odb
read_corner_libraries {SS FF}
set ::clock_tree_built 1
apply_dont_use
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
foreach corner {SS FF} { read_spef -corner $corner $out_dir/routed_fix2.spef }

if {![info exists fix3_slew_limit]} { set fix3_slew_limit 240 }

set block [ord::get_db_block]
remove_fillers
eco_snapshot
report_mode route_fix3 before

# Pins over the round's own limit in each mode, from the checker's report
set names {}
foreach mode {func shift} {
    load_mode $mode
    set_max_transition $fix3_slew_limit [current_design]
    set found [limit_violators $out_dir/fix3_limits_$mode.rpt]
    puts "route_fix3: $mode, [llength $found] pins over $fix3_slew_limit ps of slew or over the capacitance limit"
    lappend names {*}$found
}
set nets [limit_nets [lsort -unique $names]]

# A net whose loads all lie within slew_reach_um of its driver is slow
# through its wire, not its driver: in run west_rows the one left over the
# limit after this round's first version, net12637, reached 105 loads
# within 29 um, and a BUFx12f after its driver (a 52 ps edge at its
# output) still gave them 286 ps at SS, through 7.4 kohm of M2 to M4 in
# all. Such a net's loads are binned in squares of fix3_cluster_um; each
# bin whose centroid lies farther than that from the driver gets a
# slew_driver at its centroid, driving the bin's loads. Nets with a load
# out of reach get repeaters by distance (slew_repeaters.tcl).
if {![info exists fix3_cluster_um]} { set fix3_cluster_um 10.0 }
proc add_cluster_buffers {name dbnet} {
    set driver [$dbnet getFirstOutput]
    if {$driver eq "NULL"} { return -1 }
    lassign [slew_term_xy $driver] dx dy
    set bins [dict create]
    foreach term [$dbnet getITerms] {
        if {$term eq $driver || ![$term isInputSignal]} continue
        lassign [slew_term_xy $term] x y
        if {abs($x - $dx) + abs($y - $dy) > $::slew_reach_um} { return -1 }
        set key [list [expr {int(floor($x / $::fix3_cluster_um))}] [expr {int(floor($y / $::fix3_cluster_um))}]]
        dict lappend bins $key [list $term $x $y]
    }
    set added 0
    foreach key [dict keys $bins] {
        set members [dict get $bins $key]
        set sx 0
        set sy 0
        foreach member $members {
            lassign $member term x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {$sx / [llength $members]}]
        set cy [expr {$sy / [llength $members]}]
        if {abs($cx - $dx) + abs($cy - $dy) <= $::fix3_cluster_um} continue
        set pins [lmap member $members {
            set term [lindex $member 0]
            get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"
        }]
        incr ::fix3_clusters
        insert_buffer -buffer_cell $::slew_driver -load_pins $pins -location [list $cx $cy] \
            -buffer_name fix3_cluster_$::fix3_clusters -net_name fix3_cluster_net_$::fix3_clusters
        incr added
        puts [format "route_fix3: %s, %d loads at (%.1f, %.1f) get a %s" $name [llength $members] $cx $cy $::slew_driver]
    }
    return $added
}
set fix3_clusters 0
set far_nets [dict create]
foreach {name dbnet} $nets {
    set added [add_cluster_buffers $name $dbnet]
    if {$added < 0} {
        dict set far_nets $name $dbnet
    } elseif {$added == 0} {
        # Every bin within reach of the driver: one strong buffer after it,
        # as slew_repeaters.tcl does
        dict set far_nets $name $dbnet
    }
}
puts "route_fix3: [dict size $nets] signal nets, $fix3_clusters cluster buffers; [dict size $far_nets] nets get repeaters"
add_slew_repeaters $far_nets

# Setup and hold where the routed second round left less than the round's
# margins, as in the second round: sizing and buffering for setup with the
# hold buffers held back, then hold in func mode, which times the scan
# inputs as shift mode does.
if {![info exists fix3_setup_margin]} { set fix3_setup_margin 5 }
if {![info exists fix3_hold_margin]}  { set fix3_hold_margin 5 }
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells
load_mode func
# Inside an incremental global routing: in run deskew_top the first move
# of the setup repair on this database crashed OpenROAD in the global
# router's database callback (signal 11 in GlobalRouter::getPinGridPositions
# from an UnbufferMove, and with buffer removal skipped in
# GlobalRouter::addDirtyNet from a swapMaster), whose routes the database
# had but the session had not loaded. route_fix_wires.tcl routes the
# changed nets globally again.
global_route -start_incremental
repair_timing -setup -setup_margin $fix3_setup_margin -skip_last_gasp
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $fix3_hold_margin -setup_margin $fix3_setup_margin -max_buffer_percent 1
global_route -end_incremental -congestion_report_file $out_dir/congestion_fix3_repair.rpt

report_mode route_fix3 repaired
set new_cells [expr {[llength [$block getInsts]] - [dict size $eco_before_insts]}]
set locked [eco_legalise]
report_repeater_moves
set rerouted [eco_take_off_wires]
puts "route_fix3: $new_cells new cells, [expr {[dict size $eco_before_insts] - $locked}] moved, resized or fixed, $rerouted nets to route again"
report_mode route_fix3 legalised

write_stage routed_fix3_placed
