# ----------------------------------------------------------------------------
# abstract.tcl
# Abstract LEF and timing views of the routed block
# ----------------------------------------------------------------------------

# VIEW is lef, or a corner (SS, TT, FF). Each corner is written in a
# session of its own: with several corners loaded, every view would get the
# slow corner's clock-to-output.

source flow/lib/common.tcl

set view      $::env(VIEW)
set views_dir $out_dir/abstract
file mkdir $views_dir

read_db $out_dir/final.odb

if {$view eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} else {
    read_libraries $view

    # Without a driver on the clocks, which write_timing_model would add to
    # every arc. The flow's mode keeps the scan arcs in the view.
    set ::CSIRX_VIEWS 1
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    read_spef $out_dir/final.spef
    write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
}
