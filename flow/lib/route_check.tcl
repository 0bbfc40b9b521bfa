# ----------------------------------------------------------------------------
# route_check.tcl
# Stops a routing stage that leaves violations; sourced by detail.tcl and
# route_fix_wires.tcl
# ----------------------------------------------------------------------------

# detailed_route ends after its last iteration whether or not violations
# remain, and writes them to its -output_drc report (an empty file when
# none is left). In a clean rebuild of the top the first repair round's
# routing ended with 635 violations, and the stage passed them on to the
# next (runs/clean_make.rst). The caller deletes the report before
# routing; a missing report, or one that lists any violation, stops the
# stage.
proc check_route_report {file} {
    if {![file exists $file]} { error "route_check: no router report $file" }
    set handle [open $file]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*violation type:} $text]
    if {$count} { error "route_check: $count violations left in $file" }
    if {[string trim $text] ne ""} { error "route_check: $file holds lines that are no violation entries" }
    puts "route_check: $file lists no violation"
}

# A few violations can be left between the output pins of two abutting
# cells on M1 (in one partition build, a MAJIxp5 and a NAND5xp2 after 64
# iterations). Each such pair is pulled apart by one site, the right cell
# to the right where the row is free there, else the left cell to the
# left, and the wires of both cells' nets are taken off for the router's
# next pass. Returns the number of cells moved.
proc separate_abutting_cells {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set moved {}
    foreach {entry nets box} [regexp -all -inline {srcs:([^\n]*)\n\s*bbox = (\([^\n]*)} $text] {
        if {![regexp {\(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $box -> x0 y0 x1 y1]} continue
        set cells {}
        foreach {- name} [regexp -all -inline {net:(\S+)} $nets] {
            set net [$block findNet $name]
            if {$net eq "NULL"} continue
            foreach term [$net getITerms] {
                set inst [$term getInst]
                set b [$inst getBBox]
                if {[$b xMax] >= round($x0 * $dbu) - 100 && [$b xMin] <= round($x1 * $dbu) + 100 &&
                    [$b yMax] >= round($y0 * $dbu) && [$b yMin] <= round($y1 * $dbu)} {
                    lappend cells $inst
                }
            }
        }
        set cells [lsort -unique $cells]
        if {[llength $cells] != 2} continue
        lassign [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $cells] left right
        if {[[$left getBBox] xMax] != [[$right getBBox] xMin] || [[$left getBBox] yMin] != [[$right getBBox] yMin]} continue
        set site [[[$right getMaster] getSite] getWidth]
        foreach {inst step} [list $right $site $left [expr {-$site}]] {
            set b [$inst getBBox]
            set low [expr {[$b xMin] + $step}]
            set high [expr {[$b xMax] + $step}]
            set core [$block getCoreArea]
            set free [expr {$low >= [$core xMin] && $high <= [$core xMax]}]
            foreach other [$block getInsts] {
                if {!$free} break
                set o [$other getBBox]
                if {$other eq $inst || [$o yMin] >= [$b yMax] || [$o yMax] <= [$b yMin]} continue
                if {[$o xMin] < $high && [$o xMax] > $low} { set free 0 }
            }
            if {!$free} continue
            lassign [$inst getLocation] lx ly
            $inst setLocation [expr {$lx + $step}] $ly
            lappend moved $left $right
            puts [format "route_check: moved %s (%s) by %.3f um, off %s" [$inst getName] \
                [[$inst getMaster] getName] [expr {double($step) / $dbu}] \
                [[expr {$inst eq $right ? $left : $right}] getName]]
            break
        }
    }
    foreach inst [lsort -unique $moved] {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
        }
    }
    return [expr {[llength $moved] / 2}]
}
