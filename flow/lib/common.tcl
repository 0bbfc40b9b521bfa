# ----------------------------------------------------------------------------
# common.tcl
# OpenROAD session setup shared by every stage
# ----------------------------------------------------------------------------

set block   $::env(BLOCK)
set out_dir $::env(OUTPUT_DIR)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
source flow/$block/clock.tcl

# An experiment may name other constraints.
if {[info exists ::env(SDC_FILE)]} { set sdc_file $::env(SDC_FILE) }
if {[info exists ::env(HARD_BLOCKS)]} { set hard_blocks $::env(HARD_BLOCKS) }

# Repeatable runs: a fixed thread count
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Kit views, slow corner unless named
proc read_libraries {{corner SS}} {
    suppress_message STA 1212
    foreach vt {L R SL} {
        foreach file [kit_libs $corner $vt] { read_liberty $file }
    }
    read_liberty $::fakeram_lib
    foreach {lef lib} $::hard_blocks {
        read_liberty [string map [list _SS.lib _$corner.lib] $lib]
    }
}

# Slow and fast views together, for repair across corners
proc read_corner_libraries {corners} {
    suppress_message STA 1212
    define_corners {*}$corners
    foreach corner $corners {
        foreach vt {L R SL} {
            foreach file [kit_libs $corner $vt] { read_liberty -corner $corner $file }
        }
        read_liberty -corner $corner $::fakeram_lib
        foreach {lef lib} $::hard_blocks {
            read_liberty -corner $corner [string map [list _SS.lib _$corner.lib] $lib]
        }
    }
}

proc read_views {} {
    read_lef $::tech_lef
    foreach vt {L R SL} { read_lef [kit_lef $vt] }
    read_lef $::fakeram_lef
    foreach {lef lib} $::hard_blocks { read_lef $lef }
    read_libraries
}

proc read_stage {name} {
    read_db $::out_dir/$name.odb
    read_libraries
}

proc set_parasitics_model {} {
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
}

# Only the listed cells whose libraries this session has read
proc apply_dont_use {} {
    set cells {}
    foreach name [read_cell_list flow/cells/dont_use.txt] {
        set cells [concat $cells [get_lib_cells -quiet */$name]]
    }
    set_dont_use $cells
}

# Reads the SDC and stops on any warning, so that a name which matches
# nothing ends the run instead of dropping a constraint.
proc read_constraints {} {
    utl::redirectStringBegin
    set failed [catch {read_sdc $::sdc_file} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} {
        error "constraints: $::sdc_file: $message"
    }
    set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
    if {[llength $warnings]} {
        error "constraints: $::sdc_file gave [llength $warnings] warning(s):\n[join $warnings \n]"
    }
}

# repair_design leaves nets alone that case analysis holds constant, and
# the flow's mode holds test_mode at 0, which makes the test-mode reset
# bypass constant. Sign-off judges the slew of every net in every mode
# (test_mode at 1 in shift mode), so design rules are repaired with
# test_mode free and its case analysis restored after.
proc repair_design_all_modes {args} {
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis 0 [get_ports test_mode]
}

# Unconstrained endpoints, missing clocks and the like end the run.
proc check_constraints {report} {
    check_setup -verbose > $report
    set handle [open $report]
    set text [string trim [read $handle]]
    close $handle
    if {$text ne ""} {
        error "constraints: check_setup found problems (see $report):\n[string range $text 0 2000]"
    }
}

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

# Every macro lies in the core, on the site grid, and overlaps no other.
proc check_macro_placement {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
    set boxes {}
    foreach inst [block_instances] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macros: $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {($x0 - [$core xMin]) % $site_width != 0} {
            error "macros: $name is off the site grid in x"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macros: $name overlaps $other"
            }
        }
        lappend boxes $name {*}$corners
    }
}

# Every supply pin of every instance is on a supply net.
proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach term [$inst getITerms] {
            set type [[$term getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$term getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        error "supply: [llength $open] supply pin(s) unconnected: [lrange $open 0 9]"
    }
}

# The net at the root of a clock net, up through the tree's buffers
proc clock_root_net {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return $net }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} { return $net }
        set net [[$inst findITerm A] getNet]
    }
}

# The clock net, under the given root, of the register nearest a pin whose
# clock comes straight from a tree buffer, not through a clock gate
proc nearest_leaf_net {term root} {
    lassign [$term getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master isBlock]} continue
        set clock [$inst findITerm CLK]
        if {$clock eq "NULL"} continue
        set net [$clock getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best ne "" && $distance >= $best_distance} continue
        if {[clock_root_net $net] ne $root} continue
        set best $net
        set best_distance $distance
    }
    if {$best eq ""} { error "cts: no leaf clock net near [[$term getInst] getName]" }
    return $best
}

# Insertion delay and skew of every clock at the registers, per corner
proc report_clock_latency_summary {file} {
    set handle [open $file w]
    foreach clock [all_clocks] {
        set name [get_name $clock]
        lassign [::clock_arrival::measure $name] - pins means
        foreach corner [dict keys $means] {
            set times {}
            dict for {pin corners} $pins { lappend times [dict get $corners $corner] }
            set low  [sta::time_sta_ui [tcl::mathfunc::min {*}$times]]
            set high [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]
            puts $handle [format "%-9s %-3s registers %5d  latency %6.1f to %6.1f ps  mean %6.1f  skew %5.1f" \
                $name $corner [llength $times] $low $high [sta::time_sta_ui [dict get $means $corner]] [expr {$high - $low}]]
        }
    }
    close $handle
    puts [exec cat $file]
}

proc write_stage {name} {
    write_db $::out_dir/$name.odb
}
