# ----------------------------------------------------------------------------
# kit.tcl
# ASAP7 kit paths and the approved cell lists
# ----------------------------------------------------------------------------

set platform     $::env(FLOW_HOME)/platforms/asap7
set tech_lef     $platform/lef/asap7_tech_1x_201209.lef
set fakeram_lef  $platform/lef/fakeram_256x128.lef
set fakeram_lib  $platform/lib/NLDM/fakeram_256x128.lib
set vt_names     {L LVT R RVT SL SLVT}
set lib_groups   {AO INVBUF OA SEQ SIMPLE}

# One Liberty file of the kit, e.g. kit_lib SS L SEQ
proc kit_lib {corner vt group} {
    set vt_name [dict get $::vt_names $vt]
    set pattern $::platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_${corner}_nldm_*.lib*
    set files [lsort [glob -nocomplain $pattern]]
    if {![llength $files]} {
        error "kit: no Liberty file matches $pattern"
    }
    return [lindex $files 0]
}

proc kit_libs {corner vt} {
    set files {}
    foreach group $::lib_groups { lappend files [kit_lib $corner $vt $group] }
    return $files
}

proc kit_lef {vt} {
    set file $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    if {![file exists $file]} { error "kit: $file is missing" }
    return $file
}

# First word of each line that is not a comment
proc read_cell_list {file} {
    set handle [open $file]
    set names {}
    foreach line [split [read $handle] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        lappend names [lindex $line 0]
    }
    close $handle
    if {![llength $names]} { error "kit: $file lists no cell" }
    return $names
}
