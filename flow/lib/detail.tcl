# ----------------------------------------------------------------------------
# detail.tcl
# Detailed routing, antenna repair and fill
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_db $out_dir/grouted.odb
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

# ============================================================================
# Detailed routing
# ============================================================================

source flow/lib/route_check.tcl
file delete -force $out_dir/route_drc.rpt
detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
    repair_antennas
    file delete -force $out_dir/route_drc.rpt
    detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
if {[separate_abutting_cells $out_dir/route_drc.rpt]} {
    check_placement -verbose
    file copy -force $out_dir/route_drc.rpt $out_dir/route_drc_first.rpt
    file delete -force $out_dir/route_drc.rpt
    set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
    pin_access
    if {![info exists global_route_options]} { set global_route_options {} }
    global_route -congestion_iterations 100 {*}$global_route_options
    detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_route_report $out_dir/route_drc.rpt

# ============================================================================
# Fill
# ============================================================================

# The routed database is kept before fill, so that a failure from here on
# does not cost the detailed routing.
write_db $out_dir/routed_unfilled.odb

# Fillers of every threshold voltage: each filler carries its neighbours'
# implant layer (DPL-0050 with LVT fillers alone beside RVT hold buffers).
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supply_pins
write_stage routed
