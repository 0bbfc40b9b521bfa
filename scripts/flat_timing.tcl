# ----------------------------------------------------------------------------
# flat_timing.tcl
# Flat timing of the top with six partition copies
# ----------------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner        [setting CORNER SS]
set mode          [setting SIGNOFF_MODE ""]
set top_netlist   [setting TOP_NETLIST build/csirx_top/final.v]
set port_netlist  [setting PORT_NETLIST build/csirx_port/final.v]
set top_spef      [setting TOP_SPEF build/csirx_top/final_$corner.spef]
set port_spef     [setting PORT_SPEF build/csirx_port/final_$corner.spef]
set sdc_file      [setting SDC_FILE constraints/csirx_top.sdc]
set report        [setting REPORT build/csirx_top/checks/flat_timing_${mode}_$corner.rpt]
set no_parasitics [setting NO_PARASITICS 0]

# Limits of the specification
set latency_limit 590
set skew_limit    100

# Extraction writes nothing for a net without wires, such as an input
# port that drives no cell (ring_req_addr[1:0]), so up to four drivers may
# stay unannotated. They are listed in the annotation report. A partly
# annotated driver means that the partitions' SPEF was not joined to the
# top's, and none is accepted.
set unannotated_limit [setting UNANNOTATED_LIMIT 4]

file mkdir [file dirname $report]
set handle [open $report w]

proc say {text} {
    puts $text
    puts $::handle $text
    flush $::handle
}

proc stop {text} {
    say "flat_timing: FAIL: $text"
    close $::handle
    exit 1
}

if {$corner ni {SS TT FF}} { stop "CORNER must be SS, TT or FF, not '$corner'" }
if {$mode ni {func shift}} { stop "SIGNOFF_MODE must be func or shift, not '$mode'" }
say "flat_timing: mode $mode, corner $corner"
if {$no_parasitics} {
    say "NO PARASITICS: development run, not a result"
}

# ============================================================================
# Inputs
# ============================================================================

set inputs [list $top_netlist $port_netlist $sdc_file]
if {!$no_parasitics} { lappend inputs $top_spef $port_spef }
foreach file $inputs {
    if {![file readable $file]} { stop "missing $file" }
}
if {[catch {source flow/lib/kit.tcl} message]} { stop "kit: $message" }
if {![file readable $fakeram_lib]} { stop "missing $fakeram_lib" }

suppress_msg 1212
foreach vt {L R SL} {
    if {[catch {kit_libs $corner $vt} files]} { stop $files }
    foreach file $files {
        say "liberty  $file"
        read_liberty $file
    }
}
say "liberty  $fakeram_lib"
read_liberty $fakeram_lib

read_verilog $port_netlist
read_verilog $top_netlist
if {[catch {link_design csirx_top} message] || [catch {current_design}]} { stop "csirx_top does not link: $message" }

set partitions [lsort [lmap cell [get_cells -filter "ref_name == csirx_port"] {get_full_name $cell}]]
say "partitions [llength $partitions]: $partitions"
if {[llength $partitions] != 6} { stop "[llength $partitions] csirx_port instances, 6 expected" }

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The SPEF is read once, ahead of the SDC, as sign-off reads them: the
# port delays count from the register nearest the ring clock's mean
# arrival when the SDC is read, and without wires that was a partition
# register that is among the latest once extracted (hold -48.1 ps at FF
# on the ring outputs in run deskew_top, +40 ps and more against the
# register chosen with wires). In that layout the output arrivals were the
# same in both orders. A partition's SPEF read twice adds its networks
# again. The top's comes first: OpenSTA joins a partition's network of a
# port net to the top's network of that net only in this order.
if {!$no_parasitics} {
    if {[catch {read_spef $top_spef} message]} { stop "$top_spef: $message" }
    foreach path $partitions {
        if {[catch {read_spef -path $path $port_spef} message]} { stop "$port_spef at $path: $message" }
    }
    report_parasitic_annotation -report_unannotated > $report.annotation
    set text [read [set file [open $report.annotation]]]
    close $file
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]} {
        stop "no unannotated count in $report.annotation"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        stop "no partially unannotated count in $report.annotation"
    }
    say "parasitics  $top_spef, $port_spef at [join $partitions {, }]"
} else {
    set unannotated -
    set partial -
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
# A name that matches nothing drops a constraint, so any warning ends the run.
sta::redirect_string_begin
set failed [catch {read_sdc $sdc_file} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} { stop "$sdc_file: $message" }
set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
if {[llength $warnings]} { stop "$sdc_file gave [llength $warnings] warning(s): [join $warnings {; }]" }
set_propagated_clock [all_clocks]

# Shift mode: scan_en held at the scan flops only
# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, which left the gated registers without a clock. The case
# analysis of scan_en is therefore moved from the port to the SE pins of
# the scan flops. The clock gates then see their test enable unknown and
# pass the clock, as they do with it held at 1.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
    if {![llength $scan_flops]} { stop "no SDFH scan flop found" }
    set_case_analysis 1 [lmap cell $scan_flops { get_pins [get_full_name $cell]/SE }]
    say "shift       scan_en held at the SE pins of [llength $scan_flops] scan flops"
}

set_timing_derate -early 0.95
set_timing_derate -late  1.05
# The SRAM has only a typical view, so it takes 10%, as in the partition.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ============================================================================
# Figures
# ============================================================================

proc ps {seconds} { return [format %.1f [sta::time_sta_ui $seconds]] }

set setup_wns [ps [sta::worst_slack_cmd max]]
set setup_tns [ps [sta::total_negative_slack_cmd max]]
set hold_wns  [ps [sta::worst_slack_cmd min]]
set hold_tns  [ps [sta::total_negative_slack_cmd min]]

# Arrival of the rising edge of clk at every register and SRAM clock pin,
# late and early. Insertion delay and skew are judged on each pin's
# midpoint between early and late, the convention of sign-off's clock
# latency and of the partition's latency report, so that the derate
# between early and late counts as neither. The latest late arrival is
# listed as well. A pin that no rising edge reaches is listed and fails
# the run.
set sram_pins [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
    get_pins [get_full_name $cell]/clk
}]
if {![llength $sram_pins]} { stop "no fakeram_256x128 clock pin found" }
set sinks {}
set unclocked {}
foreach pin [concat [all_registers -clock_pins -edge_triggered -clock [get_clocks clk]] $sram_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set arrivals [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    if {[catch {expr {max(abs([lindex $arrivals 0]), abs([lindex $arrivals 1])) < 1e15}} reached] || !$reached} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    lappend sinks [list [get_full_name $pin] {*}$arrivals]
}
if {![llength $sinks]} { stop "no register clock pin on clk has a rising clock arrival" }
set middle [lsort -real -index 3 [lmap sink $sinks {
    lassign $sink pin early late
    list $pin $early $late [expr {($early + $late) / 2.0}]
}]]
lassign [lindex $middle 0]   early_pin - - latency_min
lassign [lindex $middle end] late_pin - - latency_max
set skew [format %.1f [expr {$latency_max - $latency_min}]]
set latency_min [format %.1f $latency_min]
set latency_max [format %.1f $latency_max]
set late [lindex [lsort -real -index 2 $sinks] end]
set late_arrival_max [format %.1f [lindex $late 2]]
report_clock_latency -clocks [get_clocks clk] -digits 1 > $report.latency

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report.paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report.paths

say ""
say [format "%-24s %12s" setup_wns_ps $setup_wns]
say [format "%-24s %12s" setup_tns_ps $setup_tns]
say [format "%-24s %12s" hold_wns_ps $hold_wns]
say [format "%-24s %12s" hold_tns_ps $hold_tns]
say [format "%-24s %12s   %s" clk_latency_min_ps $latency_min $early_pin]
say [format "%-24s %12s   %s" clk_latency_max_ps $latency_max $late_pin]
say [format "%-24s %12s" clk_skew_ps $skew]
say [format "%-24s %12s   %s" clk_late_arrival_max_ps $late_arrival_max [lindex $late 0]]
say [format "%-24s %12d   %d of them SRAM clock pins" clk_sinks [llength $sinks] [llength $sram_pins]]
say [format "%-24s %12d   %s" clk_sinks_unclocked [llength $unclocked] [lrange $unclocked 0 2]]
say [format "%-24s %12s" unannotated_drivers $unannotated]
say [format "%-24s %12s" partially_annotated $partial]
say ""

# ============================================================================
# Verdict
# ============================================================================

set failures {}
if {$setup_wns < 0} { lappend failures "setup slack $setup_wns ps" }
if {$hold_wns < 0} { lappend failures "hold slack $hold_wns ps" }
if {$latency_max > $latency_limit} { lappend failures "clk insertion delay $latency_max ps above $latency_limit ps" }
if {$skew > $skew_limit} { lappend failures "clk skew $skew ps above $skew_limit ps" }
if {[llength $unclocked]} { lappend failures "[llength $unclocked] clk sinks without a rising clock arrival" }
if {!$no_parasitics && $unannotated > $unannotated_limit} {
    lappend failures "$unannotated drivers without parasitics, at most $unannotated_limit allowed"
}
if {!$no_parasitics && $partial > 0} {
    lappend failures "$partial drivers partly annotated"
}

foreach failure $failures { say "flat_timing: $failure" }
say "flat_timing: paths in $report.paths, clock latency in $report.latency"
if {$no_parasitics} {
    say "NO PARASITICS: development run, not a result"
    say "flat_timing: FAIL $mode $corner (no parasitics)"
    close $handle
    exit 2
}
if {[llength $failures]} {
    say "flat_timing: FAIL $mode $corner"
    close $handle
    exit 1
}
say "flat_timing: PASS $mode $corner"
close $handle
exit 0
