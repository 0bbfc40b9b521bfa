# ----------------------------------------------------------------------------
# route.tcl
# Global routing and repair on routed estimates
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_db $out_dir/cts.odb
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

# ============================================================================
# Global routing
# ============================================================================

set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
pin_access
# A block's setup may add options (global_route_options) and rounds of
# setup repair after the repaired nets are routed again (setup_rounds).
if {![info exists global_route_options]} { set global_route_options {} }
if {![info exists setup_rounds]} { set setup_rounds 0 }
global_route -congestion_report_file $out_dir/congestion.rpt -congestion_iterations 100 {*}$global_route_options

# The floorplan kept the SRAM pins off the routing cells' edges, for a
# cell of gcell_size: stop here if global routing used another.
if {[info exists gcell_size]} {
    set grid_x [[[ord::get_db_block] getGCellGrid] getGridX]
    set step [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
    if {[lindex $grid_x 0] != 0 || $step != round($gcell_size * [[ord::get_db_block] getDefUnits])} {
        error "route: global routing cells are $step dbu from [lindex $grid_x 0], the floorplan assumed $gcell_size um from 0"
    }
}
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed estimates, then route the changed nets again
# Design rules with a margin for what detailed routing adds: after routing,
# 10 nets stood 1 to 8% over the slew limit that global routing had met,
# and with a 10% margin a partition still had 9 pins up to 8.5% over.
repair_design_all_modes -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 30
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# The repair's new and changed nets were timed on placement estimates
# until routed again; each round times them on their routes.
for {set round 1} {$round <= $setup_rounds} {incr round} {
    estimate_parasitics -global_routing
    puts "route: setup round $round"
    report_worst_slack -max
    repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $out_dir/congestion_round$round.rpt
}
repair_antennas -iterations 5 -ratio_margin 20

# Hold in each sign-off mode. Their port delays count from a reference
# register of their own, so a port path met in the flow's mode can still
# miss in func mode by a few ps.
foreach mode {func shift} {
    set ::SIGNOFF_MODE $mode
    read_constraints
    estimate_parasitics -global_routing
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 10
}
# A later read of the SDC keeps what an earlier one set, so the modes'
# case analysis is taken off before the flow's own mode is read again.
unset ::SIGNOFF_MODE
unset_case_analysis [get_ports {scan_en test_mode rst_n ring_rst_n}]
read_constraints
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
set report_mode global_route
source flow/lib/report.tcl
write_stage grouted
