# ----------------------------------------------------------------------------
# abstract.tcl
# Hand-off views of the routed block
# ----------------------------------------------------------------------------

# VIEW is lef, a corner (SS, TT, FF) or a sign-off mode (func, shift).
# Each corner is written in a session of its own: with several corners
# loaded, every view would get the slow corner's clock-to-output.

source flow/lib/common.tcl

set view      $::env(VIEW)

# ----------------------------------------------------------------------------
# On-chip variation in the input constraints
# ----------------------------------------------------------------------------
# write_timing_model leaves out the SDC's timing derates: an input's setup
# and hold constraints in the view come from the nominal delays of the
# block's data path and clock tree. The top applies its derates to the
# view's delay arcs (clock to output) but not to its constraint arcs, so
# without this step the top timed the block's inputs without the block's
# 5% (setup up to 31 ps and hold up to 10 ps optimistic on one port at SS
# and FF, against flat timing of both netlists).
#
# Each constrained input gets one more input delay, from the falling edge
# of each related clock at its ideal time (the mode's delays count from a
# reference pin and can't be replaced), late enough (+2 ns) and early
# enough (-2 ns) to be the input's worst path for setup and for hold. The
# input's worst slack for each data edge is read with the derates and
# without them; the difference is added to each of the view's setup or
# hold values of that input and edge. Reading the slack at the port needs
# no path filter: in this OpenSTA, find_timing_paths with -through after an
# earlier filtered search returned no path. An input that feeds both clocks
# takes its worst change for both. The step fails on a constraint arc that
# is not scalar, and on a slack that is not a finite number.

set view_offset 2000

proc input_slack {port delay_type edge} {
    set slack [get_property $port slack_${delay_type}_$edge]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "derate_constraints: [get_full_name $port] has no $delay_type slack for a $edge edge ($slack)"
    }
    return $slack
}

proc derate_constraints {nominal_lib lib report} {
    set file [open $nominal_lib]
    set lines [split [read $file] "\n"]
    close $file

    # The constrained inputs: pin, related clock, check and edge
    set pin ""; set related ""; set check ""; set edge ""
    set arcs {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> check]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(([^)]*)\)} $line -> edge template]} {
            if {$check in {setup_rising hold_rising} && $template ne "scalar"} {
                error "derate_constraints: $pin $check $edge constraint is a table ($template), not scalar"
            }
            if {$check in {setup_rising hold_rising}} {
                dict set arcs [list $pin $related $check $edge] 1
            }
        }
    }
    if {![dict size $arcs]} { error "derate_constraints: no setup or hold arc in $nominal_lib" }

    # One more input delay on each constrained input, from the falling edge
    # of each related clock, later and earlier than any of the mode's
    set inputs {}
    foreach key [dict keys $arcs] {
        lassign $key name clock
        dict lappend inputs $name $clock
    }
    dict for {name clocks} $inputs {
        set port [get_ports $name]
        if {![llength $port]} { error "derate_constraints: no port $name" }
        foreach clock [lsort -unique $clocks] {
            if {![llength [get_clocks $clock]]} { error "derate_constraints: no clock $clock" }
            set_input_delay -max $::view_offset -clock [get_clocks $clock] -clock_fall -add_delay $port
            set_input_delay -min -$::view_offset -clock [get_clocks $clock] -clock_fall -add_delay $port
        }
    }

    set slacks {}
    foreach phase {derated nominal} {
        if {$phase eq "nominal"} { unset_timing_derate }
        foreach key [dict keys $arcs] {
            lassign $key name clock check edge
            set delay_type [expr {$check eq "setup_rising" ? "max" : "min"}]
            dict set slacks $key $phase [input_slack [get_ports $name] $delay_type $edge]
        }
    }

    # The view with each constraint moved by the slack that the derates take
    set out [open $lib w]
    set rpt [open $report w]
    puts $rpt "# Input constraints of $lib: nominal value, derated value, change (ps)"
    set pin ""; set related ""; set check ""; set edge ""
    set patched 0
    set worst_setup 0.0; set worst_hold 0.0
    set count [llength $lines]
    for {set i 0} {$i < $count} {incr i} {
        set line [lindex $lines $i]
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> check]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        } elseif {$check in {setup_rising hold_rising} && $edge ne ""
                  && [regexp {^(\s*values\(")([-0-9.eE+]+)("\);.*)$} $line -> head value tail]} {
            set key [list $pin $related $check $edge]
            set change [expr {[dict get $slacks $key nominal] - [dict get $slacks $key derated]}]
            # get_property gives slack in the user's units, ps as in the view
            set change_ps $change
            set line [format "%s%.5f%s" $head [expr {$value + $change_ps}] $tail]
            puts $rpt [format "%-28s %-9s %-13s %-5s %10.3f %10.3f %8.3f" \
                $pin $related $check $edge $value [expr {$value + $change_ps}] $change_ps]
            if {$check eq "setup_rising"} {
                set worst_setup [expr {max($worst_setup, $change_ps)}]
            } else {
                set worst_hold [expr {max($worst_hold, $change_ps)}]
            }
            incr patched
            set edge ""
        }
        if {$i < $count - 1 || $line ne ""} { puts $out $line }
    }
    close $out
    if {$patched != [dict size $arcs]} {
        close $rpt
        error "derate_constraints: $patched values changed for [dict size $arcs] arcs"
    }
    puts $rpt [format "# %d constraint values; largest change setup %.3f ps, hold %.3f ps" \
        $patched $worst_setup $worst_hold]
    close $rpt
    puts [format "derate_constraints: %d constraint values of %s; largest change setup %.3f ps, hold %.3f ps" \
        $patched $lib $worst_setup $worst_hold]
}
set views_dir $out_dir/abstract
file mkdir $views_dir

read_db $out_dir/final.odb

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} elseif {$view in {func shift}} {
    # The sign-off mode read on the extraction at both corners, as the
    # final and modes stages read it. The written SDC names the reference
    # pin of each port delay, so it needs none of sdc.tcl's procedures.
    read_corner_libraries {SS FF}
    set ::clock_tree_built 1
    foreach corner {SS FF} { read_spef -corner $corner $out_dir/final.spef }
    set ::SIGNOFF_MODE $view
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views_dir/${design}_$view.sdc
} else {
    read_libraries $view

    # Without a driver on the clocks, which write_timing_model would add to
    # every arc. The flow's mode keeps the scan arcs in the view.
    set ::CSIRX_VIEWS 1
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $out_dir/final.spef
    set lib $views_dir/${design}_$view.lib
    write_timing_model -library_name ${design}_$view -cell_name $design $lib.nominal
    derate_constraints $lib.nominal $lib $views_dir/${design}_$view.derate.rpt
    file delete $lib.nominal
}
