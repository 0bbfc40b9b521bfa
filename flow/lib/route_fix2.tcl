# ----------------------------------------------------------------------------
# route_fix2.tcl
# Second repair round on the routed database, timed in the sign-off modes
# ----------------------------------------------------------------------------

# The first round (route_fix.tcl) repairs on the flow's own mode, whose
# clock network carries no on-chip-variation derate: with the trunk's
# early and late delays apart, every update of its repair would take ten
# times as long. The whole sign-off run on the top's routed first round
# (run clean_rebuild, flow at bbe75ef) read setup 21.2 ps worse than that
# mode on the same path (-21.8 against -0.6 ps), the difference being the
# 5% derate on the launch and capture branches below the trunk, and found
# what the rerouted nets left: hold at three scan inputs (-15.8 ps at FF),
# 32 pins over the slew limit, and nine crossbar endpoints short on setup.
# This round reads the routed first round's extraction (extract.tcl), times
# in the sign-off modes func and shift (the same SDC with SIGNOFF_MODE set,
# clock derate included; on that database this session read -21.81 ps of
# setup, -15.84 ps of hold and 32 slew pins, the sign-off run's figures),
# and repairs the few misses there: the reset trees first, then slew,
# setup, later clock edges at the worst capture registers, and hold. Every unchanged cell is locked while the new and resized
# ones are legalised, and only the changed nets lose their wires;
# route_fix_wires.tcl (FIX_ROUND=2) routes them again.

source flow/lib/common.tcl
source flow/lib/eco_nets.tcl
source flow/lib/slew_repeaters.tcl
source flow/lib/modes.tcl

read_db $out_dir/routed_fix.odb
read_corner_libraries {SS FF}
set ::clock_tree_built 1
apply_dont_use
set_parasitics_model
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers

if {![info exists fix2_setup_margin]} { set fix2_setup_margin 10 }
if {![info exists fix2_hold_margin]}  { set fix2_hold_margin 10 }
if {![info exists fix2_slew_margin]}  { set fix2_slew_margin 10 }
if {![info exists fix2_reset_buffer_drive]} { set fix2_reset_buffer_drive x10 }

# ============================================================================
# Parasitics and modes
# ============================================================================

foreach corner {SS FF} { read_spef -corner $corner $out_dir/routed_fix.spef }

set block [ord::get_db_block]
remove_fillers
eco_snapshot
report_mode route_fix2 before

# ============================================================================
# Reset trees
# ============================================================================

# Timed flat across the hierarchy (scripts/flat_timing.tcl, run
# clean_rebuild), rst_n reached u_port5's reset logic 36.4 ps after its
# 909 ps bound, and that partition's second synchronizer stage with 2.3 ps
# to spare: 818 ps of the 945 were the top's repeater tree from the west
# edge, where BUFx2 to BUFx5 repeaters took 47 to 107 ps each. The
# partition's view hides this (207 ps of slack at u_port5/rst_n), so no
# repair below sees it. Every repeater of the two reset trees that is
# smaller than fix2_reset_buffer_drive is made that size, in its own
# threshold voltage.
proc reset_tree_buffers {port} {
    set found {}
    set nets [list [[ord::get_db_block] findNet $port]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend found $inst
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}

set resized 0
foreach port {rst_n ring_rst_n} {
    set buffers [reset_tree_buffers $port]
    if {![llength $buffers]} { error "route_fix2: no repeater on $port" }
    foreach inst $buffers {
        set master [[$inst getMaster] getName]
        if {![regexp {^BUFx(\d+)f?_ASAP7_75t_(\w+)$} $master -> drive vt]} {
            error "route_fix2: unexpected repeater $master on $port"
        }
        if {$drive >= [string range $fix2_reset_buffer_drive 1 end]} continue
        set target BUF${fix2_reset_buffer_drive}_ASAP7_75t_$vt
        replace_cell [$inst getName] $target
        incr resized
        puts "route_fix2: $port repeater [$inst getName] $master to $target"
    }
    puts "route_fix2: $port tree has [llength $buffers] repeaters"
}
puts "route_fix2: $resized reset repeaters resized"

# ============================================================================
# Slew, setup and hold
# ============================================================================

# Long nets over the limit get repeaters by distance first
# (flow/lib/slew_repeaters.tcl), then the sizing repair in each mode.
set slew_names {}
foreach mode {func shift} {
    load_mode $mode
    set names [limit_violators $out_dir/fix2_limits_$mode.rpt]
    puts "route_fix2: $mode, [llength $names] pins over the slew or capacitance limit"
    lappend slew_names {*}$names
}
set slew_nets [limit_nets [lsort -unique $slew_names]]
puts "route_fix2: [dict size $slew_nets] signal nets get repeaters"
add_slew_repeaters $slew_nets

# Hold buffers stay out of slew and setup repair, as in the first round
set hold_cells [get_lib_cells */HB*]
set_dont_use $hold_cells
foreach mode {func shift} {
    load_mode $mode
    repair_design -slew_margin $fix2_slew_margin -cap_margin $fix2_slew_margin
}
load_mode func
puts [format "route_fix2: slew repaired, func setup %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
repair_timing -setup -setup_margin $fix2_setup_margin -skip_last_gasp
puts [format "route_fix2: setup repaired, func setup %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Later capture edges where sizing ran out (flow/lib/useful_skew.tcl),
# ahead of hold repair, which sees the new arrivals
if {![info exists fix2_skew]} { set fix2_skew 1 }
if {$fix2_skew} {
    source flow/lib/useful_skew.tcl
    set skewed [add_capture_skew]
    load_mode func
    puts [format "route_fix2: %d skew buffers, func setup %.2f ps" $skewed [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}
unset_dont_use $hold_cells

# Hold in func mode, which times the scan inputs as shift mode does; its
# setup margin keeps the new buffers off the critical paths.
repair_timing -hold -hold_margin $fix2_hold_margin -setup_margin $fix2_setup_margin -max_buffer_percent 1
puts [format "route_fix2: hold repaired, func setup %.2f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set_dont_use $hold_cells
repair_timing -setup -setup_margin $fix2_setup_margin -skip_last_gasp
unset_dont_use $hold_cells
report_mode route_fix2 repaired
load_mode func
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {cap slew} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {cap slew} -digits 1

# ============================================================================
# Placement and changed nets
# ============================================================================

set new_cells [expr {[llength [$block getInsts]] - [dict size $eco_before_insts]}]
set locked [eco_legalise]
report_repeater_moves

# Stages that legalisation left long
# The channels between the partitions hold no rows, and until the west
# channel got rows (flow/csirx_top/floorplan.tcl) neither did it. In this
# round's first run the repeaters meant for the west channel were
# legalised 37 to 54 um away, to either end, and
# their stages still spanned the channel (up to 137 um); the first round's
# BUFx12f wire buffers at the south end, each driving such a span of
# 165 um, had left 278 to 296 ps edges at SS. Every net on a new buffer
# whose driver lies over slew_reach_um from its farthest load is driven by
# slew_driver (if this round added the driver).
#
# Such a net can also be routed under fix2_wide, a rule of double width and
# spacing (fix2_wide_rule, for example {M3:M7 *2}, which halves the wire's
# resistance) when it spans over fix2_wide_span_um. The rule is off by
# default: detailed routing did not converge with it. On the same repaired
# database and 7 threads, the first iteration ended with 3,906 violations
# with no net under the rule, 7,618 with the 20 nets over 120 um under it
# (1,128 rect-only violations on M5 among them) and, on 12 threads, 11,202
# with all 50 over 50 um (runs top_fix2 and top_fix2b).
if {![info exists fix2_wide_rule]}    { set fix2_wide_rule "" }
if {![info exists fix2_wide_span_um]} { set fix2_wide_span_um $slew_reach_um }
if {$fix2_wide_rule ne ""} {
    create_ndr -name fix2_wide -width $fix2_wide_rule -spacing $fix2_wide_rule
}
set wide_nets 0
set long_nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $eco_before_insts [$inst getName]]} continue
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [slew_term_xy $driver] dx dy
        set span 0
        foreach load [$net getITerms] {
            if {$load eq $driver || ![$load isInputSignal]} continue
            lassign [slew_term_xy $load] x y
            set span [expr {max($span, abs($x - $dx) + abs($y - $dy))}]
        }
        if {$span > $slew_reach_um} { dict set long_nets [$net getName] [list $net $driver $span] }
    }
}
set upsized 0
foreach {name entry} $long_nets {
    lassign $entry net driver span
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {![dict exists $eco_before_insts [$driver_inst getName]] && $master ne $slew_driver} {
        replace_cell [$driver_inst getName] $slew_driver
        incr upsized
        set master $slew_driver
    }
    set rule ""
    if {$fix2_wide_rule ne "" && $span > $fix2_wide_span_um} {
        assign_ndr -ndr fix2_wide -net $name
        incr wide_nets
        set rule "; wide rule"
    }
    puts [format "route_fix2: %s spans %.1f um from %s (%s)%s" $name $span [$driver_inst getName] $master $rule]
}
puts "route_fix2: [dict size $long_nets] long stages, $wide_nets of them with the wide rule, $upsized of their drivers upsized"
if {$upsized} { eco_legalise }
set rerouted [eco_take_off_wires]
puts "route_fix2: $new_cells new cells, [expr {[dict size $eco_before_insts] - $locked}] moved, resized or fixed, $rerouted nets to route again"

write_stage routed_fix2_placed
