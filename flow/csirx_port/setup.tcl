# ----------------------------------------------------------------------------
# setup.tcl
# Receive port partition settings
# ----------------------------------------------------------------------------

set design      csirx_port
set sdc_file    constraints/csirx_port.sdc
set blackboxes  {}

# Synthesis
set synth_vts    {L SL}
set synth_period 909

# Floorplan
set die_width    134.0
set die_height   132.0
set core_margin_x 0.0
set core_margin_y 1.08
set target_util  54.0
set util_tolerance 4.0
set min_layer    M2
set max_layer    M6
set pin_layers   {M4 M5}

# Scan chains: clock port, then the scan_in and scan_out bits of its chains
set scan_chains {
    clk      {0 1 2 3}
    ring_clk {4}
}
set scan_exclude {*sync_stage*}

# Routing: share of each layer's tracks held back from global routing
set route_adjustment 0.25

# Placement
# Spread over the channels: at 0.62 the channel of the first SRAM pair
# filled to its rows' capacity.
set place_density 0.45
set buffer_inputs {}

# Hardened blocks: LEF and slow-corner Liberty
set hard_blocks {}

# Floorplan targets, held by scripts/check_floorplan.tcl
set supply_layer  M6
set sram_master   fakeram_256x128
set sram_orients  {MY R0 MY R0}
set sram_channel  16.2
set sram_west_gap 4.05
# Global routing's cell (0.57 um, from the die's origin; route.tcl checks
# it), and the least distance of an SRAM pin from a cell's edge
set gcell_size      0.57
set sram_pin_margin 0.09
set macro_halo    1.0
# Rows end 3 um beside the SRAMs, 1 um above and below. Their pins sit
# 0.29 um apart on one edge and are reached only from M5; with cells up to
# 1 um from that edge the router found no path to some of them (DRT-0255).
set macro_halo_x 3.0

# Pin sides: port pattern, edge, span along the edge in um. The resets,
# test controls and scan data stand above the second SRAM's interior
# (floorplan.tcl: 3 um in from its west edge to 1 um short of its east).
set pin_rules {
    clk                 top    {62 72}
    ring_clk            top    {0 16}
    ring_in_*           top    {0 16}
    rst_n               top    {39 68}
    ring_rst_n          top    {39 68}
    scan_en             top    {39 68}
    test_mode           top    {39 68}
    scan_in*            top    {39 68}
    scan_out*           top    {39 68}
    stream_*            top    {49 85}
    ring_out_*          top    {118 134}
    trio0_*             bottom {0 45}
    trio1_*             bottom {44 90}
    trio2_*             bottom {89 134}
}
