# ----------------------------------------------------------------------------
# modes.tcl
# The sign-off modes in a repair round on the routed database; sourced by
# route_fix2.tcl and route_fix3.tcl
# ----------------------------------------------------------------------------

# load_mode MODE reads the SDC in the sign-off mode MODE (func or shift),
# clock derate included. A later read of the SDC keeps the case analysis
# of an earlier one, so that is taken off first.
proc load_mode {mode} {
    unset_case_analysis [get_ports {scan_en test_mode rst_n ring_rst_n}]
    set ::SIGNOFF_MODE $mode
    read_constraints
    set_propagated_clock [all_clocks]
}

# report_mode TAG LABEL prints the worst setup and hold slack and the
# count of slew misses in each mode, each line led by TAG and LABEL.
proc report_mode {tag label} {
    foreach mode {func shift} {
        load_mode $mode
        puts [format "%s: %-8s %-5s setup %8.2f ps  hold %8.2f ps  slew misses %d" \
                  $tag $label $mode [sta::time_sta_ui [sta::worst_slack_cmd max]] \
                  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::max_slew_violation_count]]
    }
}
