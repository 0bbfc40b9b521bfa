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
