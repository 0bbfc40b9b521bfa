# ----------------------------------------------------------------------------
# csirx_port.sdc
# Receive port partition constraints, all modes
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
    error "csirx_port.sdc: unknown mode '$mode'"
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

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The line buffer SRAM has only a typical view, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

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
set_load 4 [all_outputs]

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

# Trio inputs, after the top's band buffer
set trio_ports [get_ports {trio*_data[*] trio*_valid trio*_sync}]
set_input_delay {*}$core -max 360 $trio_ports
set_input_delay {*}$core -min 0   $trio_ports

# Stream interface to the crossbar's input skid registers at the centre
# of the top's north strip, up to 300 um away
set stream_outputs [get_ports {stream_valid stream_data[*] stream_keep[*] stream_line_start stream_line_end stream_error stream_vc[*] stream_dt[*]
                                stream_marker_valid stream_marker_frame_end stream_marker_vc[*] stream_marker_number[*] stream_marker_error}]
set stream_inputs  [get_ports {stream_ready stream_marker_ready[*]}]
set_output_delay {*}$core -max 350 $stream_outputs
set_output_delay {*}$core -min 0   $stream_outputs
set_input_delay  {*}$core -max 350 $stream_inputs
set_input_delay  {*}$core -min 0   $stream_inputs

# Core scan chains
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay  {*}$core -max 150 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 150 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ============================================================================
# Ring clock interfaces
# ============================================================================

set ring [at_mean_arrival ring_clk]

# Ring links to the neighbouring nodes
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring -max 2600 $ring_inputs
set_input_delay  {*}$ring -min 0    $ring_inputs
set_output_delay {*}$ring -max 2600 $ring_outputs
set_output_delay {*}$ring -min 0    $ring_outputs

# Ring scan chain
set_input_delay  {*}$ring -max 150 [get_ports {scan_in[4]}]
set_input_delay  {*}$ring -min 0   [get_ports {scan_in[4]}]
set_output_delay {*}$ring -max 150 [get_ports {scan_out[4]}]
set_output_delay {*}$ring -min 0   [get_ports {scan_out[4]}]

# ============================================================================
# Asynchronous inputs and crossings
# ============================================================================

# The raw resets reach only the csirx_reset_sync stages in func mode.
# Bound them to one core period there. In shift mode the tester holds
# them released, as it does scan_en and test_mode.
set reset_ports [get_ports {rst_n ring_rst_n}]
if {$mode ne "shift"} {
    set_input_delay {*}$core 0 [get_ports rst_n]
    set_input_delay {*}$ring 0 [get_ports ring_rst_n]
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
