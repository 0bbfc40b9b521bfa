# ----------------------------------------------------------------------------
# clock.tcl
# Clock wire model and clock tree settings
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; they are routed on M5,
# which has 19.
set clock_wire_layer M5
set clock_layers     M4-M6

# Tree
set cts_args {
    -buf_list                      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    -root_buf                      BUFx16f_ASAP7_75t_SL
    -sink_clustering_enable
    -sink_clustering_size          20
    -sink_clustering_max_diameter  40
    -repair_clock_nets
    -dont_use_dummy_load
}

# Repair margins in ps. Hold inside a partition reads a few ps worse in
# flat timing than alone, so the block keeps 10 ps in hand.
set setup_margin 10
set hold_margin  10

# SRAM clock taps: levels above the nearest leaf, and the tap buffer
set sram_clock_levels 2
set sram_clock_buffer BUFx4_ASAP7_75t_SL
