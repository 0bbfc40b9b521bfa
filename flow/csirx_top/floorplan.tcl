# ----------------------------------------------------------------------------
# floorplan.tcl
# Receive front end top-level plan
# ----------------------------------------------------------------------------

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]

# ============================================================================
# Partitions
# ============================================================================

# u_port0 to u_port5 from west to east, 10 um channels between them and at
# both ends, on the south band
set partitions {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq "csirx_port"} { lappend partitions [list [$inst getName] $inst] }
}
if {[llength $partitions] != $partition_count} {
    error "floorplan: [llength $partitions] csirx_port instances, $partition_count expected"
}
set partitions [lmap entry [lsort -dictionary -index 0 $partitions] {lindex $entry 1}]
# Each stands on a multiple of 0.432 um, the least common multiple of the
# site (0.054) and the M5 pitch (0.048), so that the M5 tracks run through
# the centres of its pins. With the pins 6 to 18 nm off the tracks, the
# router found no access point for the first connected pin of each
# partition (DRT-0073).
set grid  0.432
set index 0
foreach inst $partitions {
    set x [expr {$partition_channel + $index * ($partition_width + $partition_channel)}]
    set x [format %.3f [expr {round($x / $grid) * $grid}]]
    place_macro -macro_name [$inst getName] -location [list $x $band_height] -orientation R0 -exact
    incr index
}

# Rows in the band, the strip and the west channel; the other channels
# carry routing alone. Every pin of the southwest corner (the ring's host
# port, both resets, scan_en and test_mode) has its loads in the strip or
# at the partitions' north edges, so 89 nets cross the west channel. With
# no rows there, their repeaters were legalised to either end of it, and
# their stages of 135 to 166 um left three of the five pins over the slew
# limit in the whole sign-off run of run clean_make (287.5 ps at SS on
# _26815_/A1). The channel's rows end at the first partition's halo.
set strip_y [expr {$band_height + $partition_height}]
lassign [[lindex $partitions 0] getLocation] west_end
set west_end [expr {$west_end - round($macro_halo_x * $dbu)}]
set west_rows 0
foreach row [$db_block getRows] {
    set box [$row getBBox]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$y1 <= $band_height || $y0 >= $strip_y} continue
    set site   [$row getSite]
    set orient [$row getOrient]
    set name   [$row getName]
    lassign [$row getOrigin] row_x row_y
    odb::dbRow_destroy $row
    set sites [expr {($west_end - $row_x) / [$site getWidth]}]
    if {$sites < 1} { error "floorplan: no room for rows in the west channel" }
    odb::dbRow_create $db_block ${name}_west $site $row_x $row_y $orient HORIZONTAL $sites [$site getWidth]
    incr west_rows
}
puts "floorplan: $west_rows rows in the west channel, up to [expr {double($west_end) / $dbu}] um"

# ============================================================================
# Stream skid regions
# ============================================================================

# Cells whose names begin with one of the prefixes (netlist names carry
# escaped brackets) are held inside the region.
proc strip_region {name x0 x1 y0 y1 prefixes} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $plain] == 0} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {!$count} { error "floorplan: region $name holds no cell" }
    puts "floorplan: region $name, $count cells"
}

# Regions act as fences for cells outside their group, and synthesis
# leaves the combinational cells without their module's name. So only the
# skid registers are fenced, in a band low enough for any other cell to
# leave within the legalizer's reach. They sit at the centre of the strip
# with the crossbar, in port order from west to east, because the
# crossbar's grant returns to them in the same cycle: placed above their
# partitions, that loop crossed up to 720 um and missed by 112 ps. The
# partition's stream wires to them run register to register.
set skid_top   [expr {$strip_y + 16.0}]
set skid_width 30.0
set skid_left  [expr {$die_width / 2.0 - $partition_count * $skid_width / 2.0}]
for {set port 0} {$port < $partition_count} {incr port} {
    set left [expr {$skid_left + $port * $skid_width}]
    strip_region skid_$port $left [expr {$left + $skid_width}] $strip_y $skid_top \
        [list "gen_stream\[$port\].u_skid."]
}

# ============================================================================
# Pins
# ============================================================================

proc pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports $pattern]
        if {![llength $found]} { error "floorplan: no port matches $pattern" }
        foreach port $found { lappend names [get_full_name $port] }
    }
    return $names
}

# Trios on the south edge under their partition
set third [expr {$partition_width / 3.0}]
for {set port 0} {$port < $partition_count} {incr port} {
    set left [expr {$partition_channel + $port * ($partition_width + $partition_channel)}]
    foreach trio {0 1 2} {
        set from [expr {$left + $trio * $third + 4.0}]
        set to   [expr {$left + ($trio + 1) * $third - 4.0}]
        set_io_pin_constraint -region bottom:$from-$to -group -order \
            -pin_names [pins [list port${port}_trio${trio}_valid port${port}_trio${trio}_sync port${port}_trio${trio}_data*]]
    }
}

# Outputs on the north edge around the centre, out0 to the west
set slot 64.0
set first [expr {$die_width / 2.0 - 2 * $slot}]
foreach output {0 1 2 3} {
    set from [expr {$first + $output * $slot + 2.0}]
    set to   [expr {$first + ($output + 1) * $slot - 2.0}]
    set_io_pin_constraint -region top:$from-$to -pin_names [pins [list out${output}_*]]
}

# Scan data on the north edge above each partition's own scan pins, and
# the top's chains above the west channel
for {set port 0} {$port < $partition_count} {incr port} {
    set left [expr {$partition_channel + $port * ($partition_width + $partition_channel)}]
    set names {}
    for {set bit [expr {5 * $port}]} {$bit < 5 * $port + 5} {incr bit} {
        lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
    }
    set_io_pin_constraint -region top:[expr {$left + 40.0}]-[expr {$left + 53.0}] -pin_names [pins $names]
}
set_io_pin_constraint -region top:1-9 \
    -pin_names [pins {scan_in[30] scan_in[31] scan_in[32] scan_out[30] scan_out[31] scan_out[32]}]

# Clocks, resets, test controls and the ring host port at the southwest
# corner. The core clock stands highest, nearest the strip where its
# trunk runs.
set_io_pin_constraint -region left:[expr {$band_height + 56.0}]-[expr {$band_height + 60.0}] -pin_names clk
set_io_pin_constraint -region left:1-[expr {$band_height + 54.0}] \
    -pin_names [pins {ring_clk rst_n ring_rst_n scan_en test_mode ring_req_* ring_rsp_*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Supply grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the band and the strip, and a mesh on M8 and M9
# over the whole die. Vias from M6 to M7 and from M8 to M9 keep the
# deck's cut spacing only at the given pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe  -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe  -grid core -layer M8 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.0
add_pdn_stripe  -grid core -layer M9 -width 1.6   -spacing 0.4   -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 pins join the M7 straps above them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells csirx_port \
    -orient {R0} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
