# ----------------------------------------------------------------------------
# final.tcl
# Extraction, final reports and the views of the routed block
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

# The routed database to finish: FINAL_INPUT from the Makefile, else the
# block's final_input (setup.tcl), else the ECO stage's
if {[info exists ::env(FINAL_INPUT)]} {
    set final_input $::env(FINAL_INPUT)
} elseif {![info exists final_input]} {
    set final_input routed_eco
}
read_db $out_dir/$final_input.odb
read_corner_libraries {SS FF}
set ::clock_tree_built 1

# ============================================================================
# Views
# ============================================================================

# Written before extraction, which drops the router's patches from the
# database
write_db  $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL* DECAP*} $out_dir/final.v

# ============================================================================
# Extraction
# ============================================================================

# The kit has one set of extraction rules, used for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/final.spef
foreach corner {SS FF} { read_spef -corner $corner $out_dir/final.spef }

# The constraints are read on the extracted parasitics: the port delays
# count from the register nearest the mean clock arrival, chosen when they
# are read.
read_constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Reports
# ============================================================================

report_clock_latency_summary $out_dir/final_latency.rpt
set report_mode final
source flow/lib/report.tcl
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/final_drv.rpt

