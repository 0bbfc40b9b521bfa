# ----------------------------------------------------------------------------
# clock.tcl
# Clock wire model and clock tree settings
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The top's clock nets
# are routed on M6 and M7 (12 ohm/um), and the long trunk from the
# southwest corner is estimated on M7.
set clock_wire_layer M7
set clock_layers     M6-M7

# Tree
set cts_args {
    -buf_list                      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    -root_buf                      BUFx24_ASAP7_75t_SL
    -sink_clustering_enable
    -sink_clustering_size          20
    -sink_clustering_max_diameter  40
    -distance_between_buffers      60
    -repair_clock_nets
    -dont_use_dummy_load
}

set setup_margin 10
set hold_margin  10
