# ----------------------------------------------------------------------------
# clock.tcl
# Clock wire model and clock tree settings
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um; they are routed on M5,
# which has 19.
set clock_wire_layer M5
set clock_layers     M4-M6

# Tree. Clusters of 12 sinks within 20 um: with 20 sinks over 40 um the
# slowest leaf took 54 ps at SS.
set cts_args {
    -buf_list                      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
    -root_buf                      BUFx16f_ASAP7_75t_SL
    -sink_clustering_enable
    -sink_clustering_size          12
    -sink_clustering_max_diameter  20
    -repair_clock_nets
    -dont_use_dummy_load
}

# The tree builder pads the register tree with delay buffers to meet the
# clock gates' branches, and overshoots. In run deskew_rebuild the latest
# sinks were ungated registers and SRAMs at up to 239.8 ps at SS after
# routing, behind five BUFx16f delay buffers on the register tree's root,
# while every gated sink came earlier (from 185.9 ps). One of them is
# removed (cts.tcl): on this RTL that took the tree stage's estimate from
# 202.6 to 267.7 ps down to 202.4 to 259.5 ps at SS. With three removed,
# the latest sinks were gated (259.9 ps) and the register tree the
# earliest (174.0 ps). -delay_buffer_derate 0.75 gave the same tree as
# none.
set register_delay_trim 1

# The RTL's clock gates (ICGx1) are sized up before the tree is built:
# with x4 gates the branches behind them, to which the register tree is
# padded, came out 15 ps shorter at the tree stage.
set clock_gate_cells  {ICGx1_ASAP7_75t_L}
set clock_gate_master ICGx4_ASAP7_75t_L

# Without the tree builder's padding, the branches of seven clock gates
# with 128 to 147 sinks each (the line buffer banks' data gates and the
# line reader's entry gates) reached 240 to 253 ps at the tree stage
# (estimates, SS), 20 ps and more past every other branch, and the tree
# builder padded the rest to them. Gates with more than 64 sinks are
# split into gates of up to 40 sinks each (flow/lib/gate_clone.tcl): on
# the RTL of 435fd7b that took the tree stage's estimate from 198.1 to
# 254.6 ps down to 165.8 to 218.8 ps at SS.
set clock_gate_clone_limit 64
set clock_gate_clone_size  40

# Repair margins in ps. Hold inside a partition reads a few ps worse in
# flat timing than alone, so the block keeps 10 ps in hand.
set setup_margin 10
set hold_margin  10

# SRAM clock taps: levels above the nearest leaf, and the tap buffer
set sram_clock_levels 2
set sram_clock_buffer BUFx4_ASAP7_75t_SL
