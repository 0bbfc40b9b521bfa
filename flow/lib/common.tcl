# ----------------------------------------------------------------------------
# common.tcl
# OpenROAD session setup shared by every stage
# ----------------------------------------------------------------------------

set block   $::env(BLOCK)
set out_dir $::env(OUTPUT_DIR)
source flow/lib/kit.tcl
source flow/$block/setup.tcl
source flow/$block/clock.tcl

# Repeatable runs: a fixed thread count
set_thread_count 8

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

proc write_stage {name} {
    write_db $::out_dir/$name.odb
}
