# ----------------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and timing views of a placed block
# ----------------------------------------------------------------------------

# VIEW is lef, or a corner (SS, TT, FF). Each corner is written in a
# session of its own: with several corners loaded, every view would get the
# slow corner's clock-to-output.

source flow/lib/common.tcl

set view      $::env(VIEW)
set views_dir $out_dir/abstract
file mkdir $views_dir

read_db $out_dir/placed.odb

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} else {
    read_libraries $view

    # Without a driver on the clocks, which write_timing_model would add to
    # every arc
    set ::CSIRX_VIEWS 1
    read_constraints
    set_parasitics_model
    estimate_parasitics -placement
    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
}
