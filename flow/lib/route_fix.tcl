# ----------------------------------------------------------------------------
# route_fix.tcl
# Buffer and sizing repair on the routed database
# ----------------------------------------------------------------------------

# The threshold-voltage swaps of route_eco.tcl move no cell and no wire;
# what they leave (long nets over the slew limit, hold at ports whose
# partition pins need more delay than any swap gives, setup paths that a
# faster cell alone does not mend) needs new and larger cells. This stage
# repairs on the extracted parasitics, legalises the new and resized cells
# with every other cell held in place and takes the wires off each net
# whose pins changed or moved; route_fix_wires.tcl routes them again.

source flow/lib/common.tcl

read_db $out_dir/routed_eco.odb
read_corner_libraries {SS FF}
set ::clock_tree_built 1
apply_dont_use
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

if {![info exists fix_setup_margin]} { set fix_setup_margin 10 }
if {![info exists fix_hold_margin]}  { set fix_hold_margin 10 }
if {![info exists fix_slew_margin]}  { set fix_slew_margin 10 }

# ============================================================================
# Parasitics and modes
# ============================================================================

# The swaps changed no wire, so the swap stage's extraction holds. The
# parasitics are read before the constraints: the port delays count from
# the register nearest the mean clock arrival, and that register is chosen
# when the constraints are read, on the parasitics then loaded.
foreach corner {SS FF} { read_spef -corner $corner $out_dir/eco.spef }

# A later read of the SDC keeps the case analysis of an earlier one
proc load_mode {mode} {
    unset_case_analysis [get_ports {scan_en test_mode rst_n ring_rst_n}]
    set ::SIGNOFF_MODE $mode
    read_constraints
    set_propagated_clock [all_clocks]
}

proc report_mode {label} {
    foreach mode {func shift} {
        load_mode $mode
        puts [format "route_fix: %-6s %-5s setup %8.2f ps  hold %8.2f ps  slew misses %d" \
                  $label $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
    }
}

# ============================================================================
# The database before repair
# ============================================================================

set block [ord::get_db_block]
remove_fillers

source flow/lib/eco_nets.tcl
eco_snapshot

# ============================================================================
# Repair
# ============================================================================

report_mode before

# The hardened blocks' clock pins, balanced again on the extracted
# parasitics (flow/lib/clock_balance.tcl). Hold and setup repair below
# see the new arrivals.
if {[info exists clock_trunk] && [dict exists $clock_trunk block_pin]} {
    source flow/lib/trunk.tcl
    source flow/lib/clock_balance.tcl
    load_mode func
    balance_block_pins $clock_trunk
}

# Clock leaves with far sinks
# Global routing gives a leaf net the signal layers (M2 and M3), so a leaf
# whose registers lie far apart reaches its farthest ones with a slow
# edge (at the top, 96 ps at TT on a ring_clk leaf 121 um long, against
# 60). Where a leaf's farthest register lies over fix_leaf_reach_um from
# its driver, the registers beyond fix_leaf_near_um get a buffer of their
# own at their centroid. Hold repair below sees the new arrivals.
if {![info exists fix_leaf_reach_um]} { set fix_leaf_reach_um 80 }
if {![info exists fix_leaf_near_um]}  { set fix_leaf_near_um 40 }
if {![info exists clock_leaf_buffer]} { set clock_leaf_buffer BUFx12f_ASAP7_75t_SL }
set leaf_buffer [lindex [get_lib_cells */$clock_leaf_buffer] 0]
set split 0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf 1
    set sinks {}
    foreach term [$net getITerms] {
        if {$term eq $driver} continue
        set master [[$term getInst] getMaster]
        if {![$master isSequential] || [$master isBlock]} { set leaf 0; break }
        lappend sinks $term
    }
    if {!$leaf || ![llength $sinks]} continue
    lassign [$driver getAvgXY] found dx dy
    set reach 0
    set far {}
    foreach term $sinks {
        lassign [$term getAvgXY] found x y
        set distance [expr {double(abs($x - $dx) + abs($y - $dy)) / $dbu}]
        set reach [expr {max($reach, $distance)}]
        if {$distance > $fix_leaf_near_um} { lappend far $term $x $y }
    }
    if {$reach <= $fix_leaf_reach_um} continue
    set pins {}
    set sx 0
    set sy 0
    foreach {term x y} $far {
        lappend pins [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        incr sx $x
        incr sy $y
    }
    set count [expr {[llength $far] / 3}]
    set location [list [expr {double($sx) / $count / $dbu}] [expr {double($sy) / $count / $dbu}]]
    incr split
    insert_buffer -buffer_cell $leaf_buffer -load_pins $pins -location $location \
        -buffer_name fix_leaf_$split -net_name fix_leaf_net_$split
    puts [format "route_fix: leaf %s reaches %.1f um; %d of %d registers moved to fix_leaf_%d at (%.1f, %.1f)" \
              [$net getName] $reach $count [llength $sinks] $split {*}$location]
}

# Long nets over the slew or capacitance limit on the extracted
# parasitics get repeaters by distance (flow/lib/slew_repeaters.tcl)
# before the sizing repair, which sees them on estimates.
source flow/lib/slew_repeaters.tcl
set slew_names {}
foreach mode {func shift} {
    load_mode $mode
    set names [limit_violators $out_dir/fix_limits_$mode.rpt]
    puts "route_fix: $mode, [llength $names] pins over the slew or capacitance limit"
    lappend slew_names {*}$names
}
set slew_nets [limit_nets [lsort -unique $slew_names]]
puts "route_fix: [dict size $slew_nets] signal nets get repeaters"
add_slew_repeaters $slew_nets

# Hold buffers stay out of slew and setup repair, which otherwise took
# HB1xp67 as wire buffers on crossbar paths (31 to 40 ps a stage).
# The repairs run inside an incremental global routing: on the partition
# of d267cc5 the first sizing move of the setup repair crashed OpenROAD in
# the global router's database callback (signal 11 in
# GlobalRouter::addDirtyNet from a swapMaster), as the slew round did at
# the top (route_fix3.tcl). route_fix_wires.tcl routes the changed nets
# globally again.
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells
global_route -start_incremental
foreach mode {func shift} {
    load_mode $mode
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin $fix_slew_margin -cap_margin $fix_slew_margin
}
load_mode func
puts [format "route_fix: slew repaired, func setup %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
repair_timing -setup -setup_margin $fix_setup_margin -skip_last_gasp
puts [format "route_fix: setup repaired, func setup %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
unset_dont_use $hold_cells

# Hold is repaired in func mode, and setup once more after it. Run in
# func and then shift mode, the hold repair put 215 ps of hold buffers on
# out3_ready ahead of its output clock gate, and func setup fell from -6
# to -100 ps. The shift-mode hold misses are the scan and trio inputs that
# func mode times too.
repair_timing -hold -hold_margin $fix_hold_margin -setup_margin 0 -max_buffer_percent 5
puts [format "route_fix: hold repaired, func setup %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set_dont_use $hold_cells
repair_timing -setup -setup_margin 0 -skip_last_gasp
unset_dont_use $hold_cells
global_route -end_incremental -congestion_report_file $out_dir/congestion_fix_repair.rpt
report_mode repaired
load_mode func
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {cap slew} -digits 1

# ============================================================================
# Placement of new and resized cells
# ============================================================================

# Every cell that was there before and kept its size is locked while the
# new and resized ones are legalised around it.
set new_cells [expr {[llength [$block getInsts]] - [dict size $eco_before_insts]}]
set locked [eco_legalise]
report_repeater_moves

# ============================================================================
# Changed nets
# ============================================================================

set rerouted [eco_take_off_wires]
puts "route_fix: $new_cells new cells, [expr {[dict size $eco_before_insts] - $locked}] moved, resized or fixed, $rerouted nets to route again"

write_stage routed_fix_placed
