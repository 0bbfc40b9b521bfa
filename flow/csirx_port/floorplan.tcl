# ----------------------------------------------------------------------------
# floorplan.tcl
# Receive port partition plan
# ----------------------------------------------------------------------------

set db_block [ord::get_db_block]
set dbu      [[ord::get_db_tech] getDbUnitsPerMicron]
set core     [$db_block getCoreArea]
set site     [expr {0.054}]
set core_x0  [expr {double([$core xMin]) / $dbu}]
set core_x1  [expr {$core_x0 + [[lindex [$db_block getRows] 0] getSiteCount] * $site}]
set core_y1  [expr {double([$core yMax]) / $dbu}]

proc on_site {x direction} {
    set sites [expr {($x - $::core_x0) / $::site}]
    set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    return [format %.3f [expr {$::core_x0 + $sites * $::site}]]
}

# ============================================================================
# Line buffer SRAMs
# ============================================================================

# Two mirrored pairs flush with the north edge. In each pair the MY copy
# has its pins on the east side and the R0 copy on the west side, so both
# face the channel between them.
set srams {}
foreach inst [block_instances] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams [list [$inst getName] $inst] }
}
if {[llength $srams] != [llength $sram_orients]} {
    error "floorplan: [llength $srams] $sram_master instances, [llength $sram_orients] expected"
}
set srams [lmap entry [lsort -index 0 $srams] {lindex $entry 1}]
set sram_width  [expr {double([[[lindex $srams 0] getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[[lindex $srams 0] getMaster] getHeight]) / $dbu}]
set sram_y      [format %.3f [expr {$core_y1 - $sram_height}]]

# The east pair stands flush with the east edge, the west pair about 4 um
# off the west edge, at the first site from which
# - its pins have the same phase against the M3 and M5 tracks as the east
#   pair's, so that both pairs' pins offer the router the same access, and
# - every pin lies at least sram_pin_margin inside a cell of the global
#   routing grid (gcell_size): a pin 4 nm across a cell's edge got a guide
#   that began 8 nm past its centre.
# Neither cured the first SRAM's unreachable pins (DRT-0255); the M4
# tracks below did.
set x3 [on_site [expr {$core_x1 - $sram_width}] down]
set x2 [on_site [expr {$x3 - $sram_channel - $sram_width}] down]
set m5_pitch [lindex [[$db_block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridPatternX 0] 2]
set gcell  [expr {round($gcell_size * $dbu)}]
set margin [expr {round($sram_pin_margin * $dbu)}]

# Smallest distance of an SRAM's clk pin to the edge of its routing cell,
# with the SRAM placed at x (all pins share one x)
# (negative where the pin crosses a cell's edge)
proc place_sram {inst x orient} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $::sram_y] -orientation $orient -exact
}
proc pin_margin {inst x orient} {
    place_sram $inst $x $orient
    set box [[$inst findITerm clk] getBBox]
    set cell [expr {[$box xMin] / $::gcell}]
    if {([$box xMax] - 1) / $::gcell != $cell} { return -1 }
    return [expr {min([$box xMin] - $cell * $::gcell, ($cell + 1) * $::gcell - [$box xMax])}]
}

foreach inst [lrange $srams 2 3] x [list $x2 $x3] orient [lrange $sram_orients 2 3] {
    if {[pin_margin $inst $x $orient] < $margin} {
        error "floorplan: [$inst getName]'s pins lie within $sram_pin_margin um of a routing cell's edge"
    }
}
set x0 [on_site [expr {$core_x0 + $sram_west_gap}] up]
set steps 0
while 1 {
    set x1 [on_site [expr {$x0 + $sram_width + $sram_channel}] up]
    if {[expr {round(($x2 - $x0) * $dbu)}] % $m5_pitch == 0 &&
        [pin_margin [lindex $srams 0] $x0 [lindex $sram_orients 0]] >= $margin &&
        [pin_margin [lindex $srams 1] $x1 [lindex $sram_orients 1]] >= $margin} break
    set x0 [format %.3f [expr {$x0 + $site}]]
    if {[incr steps] > 200} { error "floorplan: no site within 10 um suits the west pair's pins" }
}
if {round(($x1 - $x0) * $dbu) != round(($x3 - $x2) * $dbu)} {
    error "floorplan: the pairs' spacings differ ([expr {$x1 - $x0}] and [expr {$x3 - $x2}] um)"
}
puts [format "floorplan: SRAMs at x %.3f %.3f %.3f %.3f um (west pair %d sites past the %.2f um gap)" $x0 $x1 $x2 $x3 $steps $sram_west_gap]

foreach inst $srams x [list $x0 $x1 $x2 $x3] orient $sram_orients {
    place_sram $inst $x $orient
}

# M4 tracks through the SRAM pins' centres. The pins lie 24 nm off the
# platform's M4 tracks, inside the macro's M1 to M4 obstruction, so the
# router reached them only by off-track wires and vias; some of the first
# SRAM's were never reached (DRT-0255, runs/port_sram_pin_access.rst). On
# a track, each pin is reached by a straight M4 wire from its channel.
set m4      [[ord::get_db_tech] findLayer M4]
set m4_grid [$db_block findTrackGrid $m4]
set m4_step [lindex [$m4_grid getGridPatternY 0] 2]
set pin_box [[[lindex $srams 0] findITerm clk] getBBox]
set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
odb::dbTrackGrid_destroy $m4_grid
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 \
    -y_offset [expr {double($pin_y % $m4_step) / $dbu}] -y_pitch [expr {double($m4_step) / $dbu}]
set m4_origin [lindex [[$db_block findTrackGrid $m4] getGridPatternY 0] 0]
foreach inst $srams {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set box [$term getBBox]
        if {(([$box yMin] + [$box yMax]) / 2 - $m4_origin) % $m4_step} {
            error "floorplan: [$inst getName]/[[$term getMTerm] getName] is off the M4 tracks"
        }
    }
}
puts "floorplan: M4 tracks from [expr {double($m4_origin) / $dbu}] um, through every SRAM pin"

# ============================================================================
# Pins
# ============================================================================

set east [expr {$die_width}]
set middle_west [expr {$x1 + $sram_width}]
set middle_east $x2
set centre [expr {$die_width / 2.0}]

proc pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [get_ports $pattern]
        if {![llength $found]} { error "floorplan: no port matches $pattern" }
        foreach port $found { lappend names [get_full_name $port] }
    }
    return $names
}

# Core clock at the north edge centre
place_pin -pin_name clk -layer M5 -location [list $centre $die_height] -force_to_die_boundary

# Trios along the south edge, trio0 to the west
set third [expr {$die_width / 3.0}]
foreach trio {0 1 2} {
    set from [expr {$trio * $third + 4.0}]
    set to   [expr {($trio + 1) * $third - 4.0}]
    set_io_pin_constraint -region bottom:$from-$to -group -order \
        -pin_names [pins [list trio${trio}_valid trio${trio}_sync trio${trio}_data*]]
}

# North edge: ring input and ring clock at the west corner, resets, test
# controls and scan over the second SRAM, the stream above the middle
# region, ring output at the east corner
set_io_pin_constraint -region top:2-12 -group \
    -pin_names [pins {ring_clk ring_in_valid ring_in_data*}]
# The resets, test controls and scan data stand above the interior of the
# second SRAM. Their wires come down over the SRAM on M5, and placed over
# the first pair's channel and pin edge they took the M5 tracks that the
# first SRAM's pins need (DRT-0255).
set_io_pin_constraint -region top:[expr {$x1 + 3.0}]-[expr {$x1 + $sram_width - 1.0}] \
    -pin_names [pins {rst_n ring_rst_n scan_en test_mode scan_in* scan_out*}]
set stream_west [pins {stream_valid stream_ready stream_keep* stream_marker_* stream_line_* stream_error stream_vc* stream_dt*}]
set stream_east {}
for {set bit 0} {$bit < 128} {incr bit} {
    if {$bit < 48} {
        lappend stream_west {*}[pins "stream_data\\\[$bit\\\]"]
    } else {
        lappend stream_east {*}[pins "stream_data\\\[$bit\\\]"]
    }
}
set_io_pin_constraint -region top:[expr {$middle_west + 1.0}]-[expr {$centre - 1.0}] -pin_names $stream_west
set_io_pin_constraint -region top:[expr {$centre + 1.0}]-[expr {$middle_east - 1.0}] -pin_names $stream_east
set_io_pin_constraint -region top:[expr {$east - 12.0}]-[expr {$east - 2.0}] -group \
    -pin_names [pins {ring_out_valid ring_out_data*}]

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# ============================================================================
# Supply grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# The SRAM pins are reached only by vias up to M5. With an M5 strap pair
# within 1.1 um of an SRAM's pin edge the router found no path to some of
# its pins (DRT-0255), so the M5 straps get a pitch and an offset that
# keep them at least 1.5 um from every pin edge.
set strap_pitch 7.68
set strap_low   -0.06
set strap_high  [expr {0.12 + 0.072 + 0.12 - 0.06}]
set pin_edges {}
foreach x [list $x0 $x1 $x2 $x3] orient $sram_orients {
    lappend pin_edges [expr {$orient eq "MY" ? $x + $sram_width : $x}]
}
set strap_offset ""
set best_clearance -1.0
for {set step 0} {$step * 0.012 < $strap_pitch} {incr step} {
    set offset [expr {$step * 0.012}]
    set clearance 1e9
    foreach edge $pin_edges {
        set phase [expr {fmod($edge - $core_x0 - $offset - $strap_low + 100 * $strap_pitch, $strap_pitch)}]
        set span [expr {$strap_high - $strap_low}]
        set distance [expr {$phase < $span ? 0.0 : min($phase - $span, $strap_pitch - $phase)}]
        set clearance [expr {min($clearance, $distance)}]
    }
    if {$clearance > $best_clearance} {
        set best_clearance $clearance
        set strap_offset [format %.3f $offset]
    }
}
if {$best_clearance < 1.5} {
    error "floorplan: M5 straps come within [format %.2f $best_clearance] um of an SRAM pin edge"
}
puts [format "floorplan: M5 strap offset %.3f um, %.2f um from the nearest SRAM pin edge" $strap_offset $best_clearance]

# Rails on M1 and M2, straps on M5 and M6; M6 carries the block's pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe  -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe  -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe  -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The M5 straps cross the SRAMs' M4 supply pins
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x128 \
    -orient {R0 MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}
