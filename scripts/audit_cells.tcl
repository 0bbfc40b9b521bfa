# ----------------------------------------------------------------------------
# audit_cells.tcl
# Approved-cell and SLVT share audit of a design
# ----------------------------------------------------------------------------

# Usage: DB=placed.odb openroad -exit scripts/audit_cells.tcl
#    or: NETLIST=synth.v TOP=csirx_port openroad -exit scripts/audit_cells.tcl
# REPORT names the report file (default: stdout only).

set slvt_limit 28.0
set list_file  flow/cells/approved_cells.txt

proc fail {message} {
    puts "audit_cells: FAIL: $message"
    exit 1
}

# Approved list, with the kind of each cell
if {![file readable $list_file]} { fail "$list_file is missing" }
set handle [open $list_file]
set approved [dict create]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 2} { fail "$list_file: cannot read line '$line'" }
    dict set approved [lindex $line 0] [lindex $line 1]
}
close $handle
if {![dict size $approved]} { fail "$list_file lists no cell" }

# Design
if {[info exists ::env(DB)]} {
    if {![file readable $::env(DB)]} { fail "$::env(DB) is missing" }
    read_db $::env(DB)
} elseif {[info exists ::env(NETLIST)] && [info exists ::env(TOP)]} {
    if {![file readable $::env(NETLIST)]} { fail "$::env(NETLIST) is missing" }
    set platform $::env(FLOW_HOME)/platforms/asap7
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram_256x128.lef
    foreach lef [split [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]] {
        if {$lef ne ""} { read_lef $lef }
    }
    read_verilog $::env(NETLIST)
    link_design $::env(TOP)
} else {
    fail "give DB, or NETLIST and TOP"
}
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "no design loaded" }

# Count
set total 0
set slvt 0
set physical 0
set macros [dict create]
set used [dict create]
set refused [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        dict incr macros $name
        continue
    }
    dict incr used $name
    if {![dict exists $approved $name]} {
        dict lappend refused $name [$inst getName]
        continue
    }
    if {[dict get $approved $name] eq "physical"} {
        incr physical
        continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
if {!$total} { fail "the design has no logic cell" }
set share [expr {100.0 * $slvt / $total}]

# Report
set lines {}
lappend lines [format "%-34s %8s" cell instances]
foreach name [lsort [dict keys $used]] {
    lappend lines [format "%-34s %8d" $name [dict get $used $name]]
}
dict for {name count} $macros {
    lappend lines [format "%-34s %8d  macro" $name $count]
}
lappend lines ""
lappend lines [format "logic instances       %8d" $total]
lappend lines [format "physical-only         %8d" $physical]
lappend lines [format "SLVT instances        %8d" $slvt]
lappend lines [format "SLVT share            %8.1f %%  (limit %.0f %%)" $share $slvt_limit]
lappend lines [format "unapproved cells      %8d" [dict size $refused]]
dict for {name insts} $refused {
    lappend lines "  $name: [llength $insts] instance(s), e.g. [lindex $insts 0]"
}
set text [join $lines "\n"]
puts $text
if {[info exists ::env(REPORT)]} {
    set handle [open $::env(REPORT) w]
    puts $handle $text
    close $handle
}

if {[dict size $refused]} { fail "[dict size $refused] unapproved cell type(s) in use" }
if {$share > $slvt_limit} { fail [format "SLVT share %.1f%% is over %.0f%%" $share $slvt_limit] }
puts [format "audit_cells: PASS (%d logic instances, SLVT %.1f%%)" $total $share]
