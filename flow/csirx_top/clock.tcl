# ----------------------------------------------------------------------------
# clock.tcl
# Clock wire model and clock tree settings
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The top's clock nets
# are routed on M5 to M7 (M5 for the partitions' clock pins), and the long
# trunk from the southwest corner is estimated on M7.
set clock_wire_layer M7
set clock_layers     M5-M7

# Tree
# Leaf nets are routed on the signal layers (global routing keeps the
# clock layers for the nets above the leaves). With clusters of 20 sinks
# within 40 um the tree builder made leaves of up to 124 um, which global
# routing put on M2 and M3: 148 ps of slew and 47 ps of wire at the far
# register (gen_output[3].u_skid.in_accept), the launch of the worst path
# at global routing. Clusters of 12 within 20 um, as in the partition.
# The clock gates are the tree builder's macro sinks, which it grouped by
# four within 268 um; they get 40 um.
set cts_args {
    -buf_list                      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
    -root_buf                      BUFx24_ASAP7_75t_SL
    -sink_clustering_enable
    -sink_clustering_size          12
    -sink_clustering_max_diameter  20
    -macro_clustering_size         4
    -macro_clustering_max_diameter 40
    -distance_between_buffers      60
    -repair_clock_nets
    -dont_use_dummy_load
}

# Trunk from the clock pin at the southwest corner: up the west channel
# into the north strip, then east above the skid regions to the tree's
# root (flow/lib/trunk.tcl). The tree builder's own repair put five BUFx6f
# and 240 ps on it. Its nets run at three times the width and twice the
# spacing on M6 and M7. At twice the width, a trunk segment shorter than
# 641 nm on M6 broke M6.W.3 (a width that is an even multiple of the
# minimum), in run deskew_top.
#
# The partitions' clk pins are left off the tree builder's tree: as its
# sinks they were balanced through four levels and delay buffers to 440
# to 460 ps. They get a spine each way from the trunk's end instead, one
# BUFx24 above each partition, padded by BUFx4 to within 15 ps of the
# latest pin. A chain of BUFx4 then delays the tree builder's tree until
# the top's registers are block_latency behind the pins' mean: the
# partition's own mean insertion at SS after routing (190.5 ps,
# build/csirx_port/final_latency.rpt).
#
# The trunk's last buffer drove the first spine buffer of the east side
# over 206 um, mostly on M4, and its input edge reached 297 ps at SS in
# the extracted routed top, over the 250 ps limit (flow at b0f9d54). A
# side whose first pin lies more than spine_reach um from that buffer
# gets BUFx24 lead buffers on the way.
#
# ring_clk gets a trunk of its own from its pin on the west edge to its
# tree's root above the partitions: unbuffered, that wire reached the root
# with 844 ps of slew on global-route estimates.
set clock_trunk {
    port            clk
    buffer          BUFx24_ASAP7_75t_SL
    pitch           150
    y               160
    ndr             clock_trunk
    ndr_rule        {M6:M7 *2}
    ndr_width       {M6:M7 *3}
    block_pin       clk
    spine_y         158
    spine_buffer    BUFx24_ASAP7_75t_SL
    spine_reach     120
    pad_buffer      BUFx4_ASAP7_75t_SL
    root_pad_buffer BUFx4_ASAP7_75t_SL
    corner          SS
    tolerance       15
    block_latency   190.5
    other_trunk     {
        port        ring_clk
        buffer      BUFx24_ASAP7_75t_SL
        pitch       150
        y           146
        ndr         clock_trunk
        ndr_rule    {M6:M7 *2}
        ndr_width   {M6:M7 *3}
    }
}

# The partitions' clk pins leave the clock net just before the tree is
# built, by a trace on clock_tree_synthesis in cts.tcl.
proc detach_before_tree {args} {
    source flow/lib/trunk.tcl
    detach_block_clocks $::clock_trunk
}
if {[info commands clock_tree_synthesis] ne ""} {
    trace add execution clock_tree_synthesis enter detach_before_tree
}

set setup_margin 10
set hold_margin  10
