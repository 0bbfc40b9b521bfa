# ----------------------------------------------------------------------------
# check_sdc.tcl
# Written SDC read by plain OpenSTA
# ----------------------------------------------------------------------------

# Run in sta, from the project's root. The written SDC must stand without
# the flow's procedures and the sign-off command's sdc.tcl, so only the
# netlist and one corner's Liberty are read with it. A warning or error
# while the design links or the SDC is read fails the check.

set block   $::env(BLOCK)
set corner  $::env(CORNER)
set sdc     $::env(SDC)
set report  $::env(REPORT)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
if {[info exists ::env(HARD_BLOCKS)]} { set hard_blocks $::env(HARD_BLOCKS) }

proc quiet_step {label script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} { error "check_sdc: $label: $message" }
    set problems [regexp -all -inline -line {^.*(?:Warning|Error|WARNING|ERROR).*$} $text]
    if {[llength $problems]} {
        error "check_sdc: $label gave [llength $problems] warning(s):\n[join [lrange $problems 0 19] \n]"
    }
}

# ============================================================================
# Netlist and Liberty
# ============================================================================

suppress_msg 1212
foreach vt {L R SL} {
    foreach file [kit_libs $corner $vt] { read_liberty $file }
}
read_liberty $fakeram_lib
foreach {lef lib} $hard_blocks {
    read_liberty [string map [list _SS.lib _$corner.lib] $lib]
}

quiet_step "netlist $::env(NETLIST)" {
    read_verilog $::env(NETLIST)
    link_design $::design
}

# ============================================================================
# SDC
# ============================================================================

quiet_step "SDC $sdc" { read_sdc $sdc }

# ============================================================================
# Report
# ============================================================================

# check_setup is reported, not judged: with test_mode at 1 in shift mode
# OpenSTA passes no edge through the clock gates, whose registers then
# read as unconstrained, as they do with the project's own SDC.
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle "# $sdc on $::env(NETLIST) at $corner"
close $handle
check_setup >> $report
report_checks -path_delay min_max -format full_clock_expanded >> $report
report_check_types -violators >> $report

set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {![llength $clocks] || abs($setup) > 1e6 || abs($hold) > 1e6} {
    error "check_sdc: $sdc times no path (clocks: $clocks)"
}
set line [format "check_sdc: PASS %s at %s, clocks %s, worst setup %.2f ps, hold %.2f ps" \
    [file tail $sdc] $corner $clocks $setup $hold]
set handle [open $report a]
puts $handle $line
close $handle
puts $line
