# ----------------------------------------------------------------------------
# setup.tcl
# Receive front end top-level settings
# ----------------------------------------------------------------------------

set design      csirx_top
set sdc_file    constraints/csirx_top.sdc
set blackboxes  {csirx_port}

# Synthesis
set synth_vts    {L SL}
set synth_period 909

# Hardened blocks: LEF and slow-corner Liberty
set hard_blocks {
    build/csirx_port/abstract/csirx_port.lef
    build/csirx_port/abstract/csirx_port_SS.lib
}

# Floorplan: six partitions in a row between a south band and a north strip
set partition_count   6
set partition_width   134.0
set partition_height  132.0
set partition_channel 10.0
set band_height       8.0
set strip_height      56.0
set die_width   [expr {$partition_count * $partition_width + ($partition_count + 1) * $partition_channel}]
set die_height  [expr {$band_height + $partition_height + $strip_height}]
set core_margin_x 0.0
set core_margin_y 0.54
set target_util   0.0
set min_layer    M2
set max_layer    M7
set supply_layer M9
set macro_halo   1.0
set macro_halo_x 1.0

# Scan chains of the top's own flops
set scan_chains {
    clk      {30 31}
    ring_clk {32}
}
set scan_exclude {*sync_stage*}

# Routing: share of each layer's tracks held back from global routing
set route_adjustment 0.25
# The repair at global routing met setup (+10 ps) on nets that it timed on
# placement estimates; routed again, its new and changed nets ended the
# stage at -149 ps. Two more rounds time them on their routes.
set setup_rounds 2

# Placement
set place_density 0.55
# The crossbar's nets left the placement's estimate by about 100 ps once
# globally routed around its crowded centre. Routability- and
# timing-driven placement took that to 77 ps and the total to a tenth.
set place_options {-routability_driven -timing_driven}
set buffer_inputs {}

# Pin sides: port pattern, edge, span along the edge in um
set pin_rules {}
for {set port 0} {$port < $partition_count} {incr port} {
    set left [expr {$partition_channel + $port * ($partition_width + $partition_channel)}]
    lappend pin_rules port${port}_trio* bottom [list $left [expr {$left + $partition_width}]]
    for {set bit [expr {5 * $port}]} {$bit < 5 * $port + 5} {incr bit} {
        foreach name [list scan_in scan_out] {
            lappend pin_rules "$name\\\[$bit\\\]" top [list [expr {$left + 38}] [expr {$left + 55}]]
        }
    }
}
lappend pin_rules {scan_*\[3?\]} top {0 10}
lappend pin_rules out* top [list [expr {$die_width / 2 - 130}] [expr {$die_width / 2 + 130}]]
foreach pattern {clk ring_clk rst_n ring_rst_n scan_en test_mode ring_req_* ring_rsp_*} {
    lappend pin_rules $pattern left {0 70}
}

# Routed-database repair in three rounds (flow/lib/route_fix.tcl, then
# flow/lib/route_fix2.tcl in the sign-off modes, then the slew round
# flow/lib/route_fix3.tcl on the second round's extracted routing) and the
# database that the final stage reads
set final_input routed_fix3

# Supply mesh: the floorplan's M8 and M9 straps, 1.6 um wide at a 21.6 um
# pitch for each rail, left 2.48% of drop on VDD and 2.95% on VSS against
# 2% (the whole sign-off run on the routed top at 3d378fb). No signal runs
# on M8 or M9, so copies of the straps are added on the routed database,
# each shift in um giving one more strap of each rail in each pitch. On
# that database the analysis with the same feed points read 1.67% and
# 1.88% with one more strap (10.8 um), and 1.42% and 1.64% with two.
set mesh_shifts {7.2 14.4}

set fix_slew_margin 5
set fix_setup_margin 5

# The repair rounds' routing routes the whole die again (49 to 50 minutes
# on 12 threads in run deskew_top). Held routing (fix_route_hold,
# flow/lib/route_hold.tcl) is not used: the detailed router does not judge
# corner spacing against a held wire, and on the partition's repair round
# it left rule M2.S.6 and M3.S.6 markers of the kit's deck beside 39 of
# 40 such places tried (runs/held_pass.rst).

# Detailed routing after the repair stopped with DRT-1231 (a pin without
# an access point) on the scan inputs of these flops: the first two at
# b0f9d54, the next two in run clean_rebuild (SE and SI pins), the fifth
# in run clean_make (SI pin), whose retry then ended with 635 violations,
# and the last in run west_rows (SI pin; its retry ended with 567). All
# their nets are routed afresh.
set fix_clear_instances {u_regs.counter_values\\[82\\] out0_data_reg\\[22\\]
                         gen_stream\\[3\\].u_skid.skid_beat\\[75\\]
                         gen_stream\\[2\\].u_skid.head_beat\\[15\\]
                         u_regs.u_handshake.u_acknowledge_sync.async_in\\[0\\]
                         gen_stream\\[2\\].u_skid.head_beat\\[57\\]}

# The second round's routing (run top_fix2) stopped on DRT-1231 on these
# two flops, on a D and an SE pin; their nets are routed afresh in that
# round.
set fix2_clear_instances {gen_output\\[2\\].u_skid.skid_beat\\[126\\]
                          gen_stream\\[4\\].u_skid.head_beat\\[135\\]}
