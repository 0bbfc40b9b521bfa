# ----------------------------------------------------------------------------
# csirx_top.sdc
# Receive front end top-level constraints, all modes
# ----------------------------------------------------------------------------

# Units: ps and fF, from the ASAP7 Liberty files.
# SIGNOFF_MODE selects func or shift. Without it the flow's own mode
# applies: func timing with scan_en left free, so that repair also sees
# the shift paths.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "csirx_top.sdc: unknown mode '$mode'"
}
set views [expr {[info exists ::CSIRX_VIEWS] && $::CSIRX_VIEWS}]

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

if {$mode eq "shift"} {
    set core_period 10000
    set ring_period 10000
} else {
    set core_period 909
    set ring_period 5000
}

create_clock -name clk      -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

if {$mode eq "func"} {
    # Functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset synchronizers and clock gates in use
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: resets bypass their synchronizers
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Flow mode: reset synchronizers in use, scan_en free
    set_case_analysis 0 [get_ports test_mode]
}

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -data -early 0.95 -cell_delay
set_timing_derate -data -late  1.05 -cell_delay
set_timing_derate -data -early 0.95 -net_delay
set_timing_derate -data -late  1.05 -net_delay

# The clock network is derated in the sign-off modes and the timing views
# only. With early and late clock delays apart, the timer removes the
# trunk's reconvergence pessimism on every update, and each update of the
# flow's repair at the top took 2 s instead of 0.2 s.
if {$mode ne "flow" || $views} {
    set_timing_derate -clock -early 0.95 -cell_delay
    set_timing_derate -clock -late  1.05 -cell_delay
    set_timing_derate -clock -early 0.95 -net_delay
    set_timing_derate -clock -late  1.05 -net_delay
}

# ============================================================================
# Drivers, loads and design rules
# ============================================================================

set clock_ports [get_ports {clk ring_clk}]
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
# Timing views are written without a driver on the clocks, which
# write_timing_model would otherwise add to every arc.
if {!$views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $clock_ports
}
set_load 10 [all_outputs]

set_max_transition 250 [current_design]

# ============================================================================
# Core clock interfaces
# ============================================================================

set core [at_mean_arrival clk]

# Scan enable, free only in the flow's own mode, where repair needs its
# hold paths. It changes only between test phases, and the shift mode
# times it at the tester's clock.
if {$mode eq "flow"} {
    set_input_delay {*}$core -max 200 [get_ports scan_en]
    set_input_delay {*}$core -min 0   [get_ports scan_en]
    # Flow mode only: scan_en is static at the functional clock
    set_false_path -setup -from [get_ports scan_en]
}

# Trio inputs from the adjacent PHY
set trio_ports [get_ports {port*_trio*}]
set_input_delay {*}$core -max 320 $trio_ports
set_input_delay {*}$core -min 0   $trio_ports

# Crossbar outputs to the ISP and raw-DMA ports
set out_ports [get_ports {out*_valid out*_data[*] out*_keep[*] out*_frame_* out*_line_* out*_error out*_vc[*] out*_dt[*] out*_source[*]}]
set_output_delay {*}$core -max 450 $out_ports
set_output_delay {*}$core -min 0   $out_ports
set_input_delay  {*}$core -max 450 [get_ports {out*_ready}]
set_input_delay  {*}$core -min 0   [get_ports {out*_ready}]

# Core scan chains: the partitions' bits 0 to 3 of each five, and the
# top's bits 30 and 31
set core_bits {0 1 2 3 5 6 7 8 10 11 12 13 15 16 17 18 20 21 22 23 25 26 27 28 30 31}
set core_scan_in  [get_ports [lmap bit $core_bits {string cat scan_in\[ $bit \]}]]
set core_scan_out [get_ports [lmap bit $core_bits {string cat scan_out\[ $bit \]}]]
set_input_delay  {*}$core -max 150 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 150 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ============================================================================
# Ring clock interfaces
# ============================================================================

set ring [at_mean_arrival ring_clk]

# Register ring host port
set host_inputs  [get_ports {ring_req_valid ring_req_write ring_req_node[*] ring_req_addr[*] ring_req_wdata[*] ring_rsp_ready}]
set host_outputs [get_ports {ring_req_ready ring_rsp_valid ring_rsp_error ring_rsp_rdata[*]}]
set_input_delay  {*}$ring -max 2250 $host_inputs
set_input_delay  {*}$ring -min 0    $host_inputs
set_output_delay {*}$ring -max 2250 $host_outputs
set_output_delay {*}$ring -min 0    $host_outputs

# Ring scan chains: bit 4 of each partition's five, and the top's bit 32
set ring_scan_in  [get_ports {scan_in[4] scan_in[9] scan_in[14] scan_in[19] scan_in[24] scan_in[29] scan_in[32]}]
set ring_scan_out [get_ports {scan_out[4] scan_out[9] scan_out[14] scan_out[19] scan_out[24] scan_out[29] scan_out[32]}]
set_input_delay  {*}$ring -max 150 $ring_scan_in
set_input_delay  {*}$ring -min 0   $ring_scan_in
set_output_delay {*}$ring -max 150 $ring_scan_out
set_output_delay {*}$ring -min 0   $ring_scan_out

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# The raw resets reach only the csirx_reset_sync stages of the top and of
# each partition in func mode. Bound them to one core period there. In
# shift mode the tester holds them released, as it does scan_en and
# test_mode.
set reset_ports [get_ports {rst_n ring_rst_n}]
if {$mode ne "shift"} {
    # The bound runs from the pin itself: the input delays are taken from
    # the ideal clock edges, not from the registers' mean arrival, which
    # -ignore_clock_latency would not remove (about 700 ps at the top).
    set_input_delay 0 -clock clk      [get_ports rst_n]
    set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
    set_max_delay 909 -ignore_clock_latency -from $reset_ports
    # Asynchronous at the pin: no hold check against either clock
    set_false_path -hold -from $reset_ports
} else {
    # Shift mode: the core reset is held released while chains shift
    set_case_analysis 1 [get_ports rst_n]
    # Shift mode: the ring reset is held released while chains shift
    set_case_analysis 1 [get_ports ring_rst_n]
}

# clk and ring_clk are asynchronous. Every crossing enters a csirx_sync
# stage or is a data bundle held stable while its request toggle crosses.
# Bound each direction to one core period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous crossing: no hold relation from ring_clk to clk
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Acknowledge toggles and reset states, bounded as above
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous crossing: no hold relation from clk to ring_clk
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
