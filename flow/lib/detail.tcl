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

detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
if {[check_antennas]} {
    repair_antennas
    detailed_route -output_drc $out_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
}

# ============================================================================
# Fill
# ============================================================================

filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose
check_supply_pins
write_stage routed
