# ----------------------------------------------------------------------------
# floorplan.tcl
# Die, rows, tracks, pins, macros, taps and supply grid
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_views
read_verilog $out_dir/synth.v
link_design $design
read_constraints

# Die and core
set row_count   [expr {int(($die_height - 2 * $core_margin_y) / 0.27)}]
set core_top    [expr {$core_margin_y + $row_count * 0.27}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] $core_top]
source $platform/openRoad/make_tracks.tcl

# Block plan: pins, macros, keep-outs and supply grid
source flow/$block/floorplan.tcl
check_macro_placement

# Taps, also at the ends of rows cut by macros
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo

# Supply grid
global_connect
pdngen
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

report_design_area
write_stage floorplan
