# ----------------------------------------------------------------------------
# report_modes.tcl
# Timing of the final database in the sign-off modes
# ----------------------------------------------------------------------------

# The final stage (final.tcl) reports in the flow's own mode, whose clock
# network carries no on-chip-variation derate; signoff times the modes
# func and shift, the same SDC read with SIGNOFF_MODE set, derate included.
# On the top's first repair round (run clean_rebuild) the two read
# -0.6 ps and -21.8 ps of setup on the same path. This stage reads the
# final database and its extraction at both corners and reports each
# sign-off mode as timing_signoff_MODE.rpt and .summary, with the design
# rule violators. Its figures are the flow's reading, not sign-off.

source flow/lib/common.tcl

read_db $out_dir/final.odb
read_corner_libraries {SS FF}
set ::clock_tree_built 1
foreach corner {SS FF} { read_spef -corner $corner $out_dir/final.spef }

foreach mode {func shift} {
    # A later read of the SDC keeps the case analysis of an earlier one
    unset_case_analysis [get_ports {scan_en test_mode rst_n ring_rst_n}]
    set ::SIGNOFF_MODE $mode
    read_constraints
    set_propagated_clock [all_clocks]
    set report_mode signoff_$mode
    source flow/lib/report.tcl
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/signoff_${mode}_drv.rpt
    puts "report_modes: $mode, [sta::max_slew_violation_count] pins over the slew limit"
}
