# ----------------------------------------------------------------------------
# check_floorplan.tcl
# Holds a placed database to its floorplan and scan targets
# ----------------------------------------------------------------------------

# Usage: BLOCK=csirx_port DB=build/csirx_port/placed.odb openroad -exit scripts/check_floorplan.tcl

set failures {}
proc fail {item message} {
    lappend ::failures "$item: $message"
    puts "check_floorplan: FAIL $item: $message"
}
proc pass {item message} {
    puts "check_floorplan: pass $item: $message"
}
proc stop {message} {
    puts "check_floorplan: FAIL: $message"
    exit 1
}

foreach name {BLOCK DB} {
    if {![info exists ::env($name)]} { stop "$name is not set" }
}
set block_name $::env(BLOCK)
foreach file [list flow/$block_name/setup.tcl $::env(DB)] {
    if {![file readable $file]} { stop "$file is missing" }
}
source flow/$block_name/setup.tcl
source flow/lib/dft.tcl
read_db $::env(DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { stop "$::env(DB) holds no design" }
if {[$block getName] ne $design} { stop "$::env(DB) holds [$block getName], not $design" }
set dbu  [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die  [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { return [expr {$value / $::dbu}] }

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fail placement "[$inst getName] is not placed"
    }
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# ============================================================================
# Utilization
# ============================================================================

# Fill (CORE SPACER) is left out: the routed block's rows are full of it.
set area 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {100.0 * $area / $core_area}]
if {$target_util > 0} {
    set text [format "%.1f%% of %.0f um2 (target %.1f%%, tolerance %.1f)" $util $core_area $target_util $util_tolerance]
    if {abs($util - $target_util) > $util_tolerance} { fail utilization $text } else { pass utilization $text }
} else {
    pass utilization [format "%.1f%% of %.0f um2 (no target at this level)" $util $core_area]
}

# ============================================================================
# Macros: orientation, north edge, channels and keep-outs
# ============================================================================

if {[info exists sram_master]} {
    set srams {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq $sram_master} {
            lappend srams [list [[$inst getBBox] xMin] $inst]
        }
    }
    set srams [lmap entry [lsort -integer -index 0 $srams] {lindex $entry 1}]
    set before [llength $failures]
    if {[llength $srams] != [llength $sram_orients]} {
        fail macros "[llength $srams] $sram_master found, [llength $sram_orients] expected"
    } else {
        set previous ""
        foreach inst $srams orient $sram_orients {
            set name [$inst getName]
            set box [$inst getBBox]
            if {[$inst getOrient] ne $orient} {
                fail macros "$name is [$inst getOrient], $orient expected"
            }
            if {[$box yMax] != [$core yMax]} {
                fail macros [format "%s top at %.3f, core top at %.3f" $name [um [$box yMax]] [um [$core yMax]]]
            }
            if {$orient eq "R0" && $previous ne ""} {
                set channel [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
                if {abs($channel - $sram_channel) > 0.1} {
                    fail macros [format "channel before %s is %.2f um, %.1f expected" $name $channel $sram_channel]
                }
            }
            set previous $inst
        }
    }
    if {[llength $failures] == $before} {
        pass macros "[llength $srams] $sram_master, orientations [lmap i $srams {$i getOrient}]"
    }
}

# Partitions: a row on the south band, R0, channels of at most 12 um
if {[info exists partition_count]} {
    set row {}
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "csirx_port"} { lappend row [list [[$inst getBBox] xMin] $inst] }
    }
    set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
    set before [llength $failures]
    if {[llength $row] != $partition_count} {
        fail macros "[llength $row] partitions found, $partition_count expected"
    } else {
        set edge [$die xMin]
        foreach inst $row {
            set box [$inst getBBox]
            if {[$inst getOrient] ne "R0"} { fail macros "[$inst getName] is [$inst getOrient]" }
            if {abs([um [$box yMin]] - $band_height) > 0.001} {
                fail macros [format "%s at y %.3f, %.1f expected" [$inst getName] [um [$box yMin]] $band_height]
            }
            set channel [um [expr {[$box xMin] - $edge}]]
            if {$channel > 12.0} { fail macros [format "channel west of %s is %.2f um" [$inst getName] $channel] }
            set edge [$box xMax]
        }
        set channel [um [expr {[$die xMax] - $edge}]]
        if {$channel > 12.0} { fail macros [format "east channel is %.2f um" $channel] }
    }
    if {[llength $failures] == $before} {
        pass macros "$partition_count partitions in a row, [lmap i $row {$i getName}]"
    }
}

set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        set cbox [$cell getBBox]
        if {[$cbox xMin] < $x1 && [$cbox xMax] > $x0 && [$cbox yMin] < $y1 && [$cbox yMax] > $y0} {
            incr intruders
            if {$intruders <= 5} { fail keepout "[$cell getName] inside the keep-out of [$inst getName]" }
        }
    }
}
if {!$intruders} { pass keepout "no cell within $macro_halo um of a macro" }

# ============================================================================
# Pins
# ============================================================================

set misplaced 0
set matched 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set rule ""
    foreach {pattern side span} $pin_rules {
        if {[string match $pattern $name]} { set rule [list $side $span]; break }
    }
    if {$rule eq ""} {
        fail pins "$name has no rule"
        incr misplaced
        continue
    }
    lassign $rule side span
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail pins "$name has no pin shape"
        incr misplaced
        continue
    }
    set box [[lindex $pins 0] getBBox]
    switch $side {
        top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [um [$box xCenter]] }
        bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [um [$box xCenter]] }
        left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [um [$box yCenter]] }
        right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [um [$box yCenter]] }
    }
    lassign $span from to
    if {!$on_edge || $along < $from || $along > $to} {
        incr misplaced
        if {$misplaced <= 10} { fail pins [format "%s at %.2f, %s edge %s um expected" $name $along $side $span] }
    } else {
        incr matched
    }
}
if {!$misplaced} { pass pins "$matched signal pins on their edges" }

# ============================================================================
# Routing and supply layers
# ============================================================================

set tech [ord::get_db_tech]
set top_signal [[$tech findLayer $max_layer] getRoutingLevel]
set top_supply [[$tech findLayer $supply_layer] getRoutingLevel]
set high 0
foreach bterm [$block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $top_supply : $top_signal}]
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getRoutingLevel] > $limit} {
                incr high
                fail layers "pin [$bterm getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    set limit [expr {[$net isSpecial] ? $top_supply : $top_signal}]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
                incr high
                fail layers "supply wire of [$net getName] on [$layer getName]"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] <= $limit} continue
            incr high
            fail layers "[$net getName] routed on [$layer getName]"
            break
        }
    }
}
if {!$high} { pass layers "signals up to $max_layer, supply up to $supply_layer" }

# ============================================================================
# Scan chains
# ============================================================================

set flops [dict create]
foreach inst $cells {
    if {![is_register $inst]} continue
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set scan [string match SDFH* $master]
    if {[is_excluded $inst]} {
        if {$scan} { fail scan "synchronizer flop $name is a scan flop" }
        continue
    }
    if {!$scan} {
        fail scan "functional flop $name is a $master"
        continue
    }
    dict set flops $name [clock_source $inst CLK]
}

# The next scan flops behind a net, through buffers that repair inserted,
# or "end" where the net reaches the chain's scan output
proc next_on_chain {net out_net} {
    set queue [list $net]
    set found {}
    for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
        set following {}
        foreach current $queue {
            if {$current eq $out_net} { lappend found end; continue }
            foreach term [$current getITerms] {
                if {![$term isInputSignal]} continue
                set inst [$term getInst]
                set pin [[$term getMTerm] getName]
                if {$pin eq "SI"} {
                    lappend found $inst
                } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend following $output }
                }
            }
        }
        if {[llength $found]} { return $found }
        set queue $following
    }
    return {}
}

set on_chain [dict create]
dict for {clock bits} $scan_chains {
    foreach bit $bits {
        set in  [$block findBTerm "scan_in\[$bit\]"]
        set out [$block findBTerm "scan_out\[$bit\]"]
        if {$in eq "NULL" || $out eq "NULL" || [$in getNet] eq "NULL" || [$out getNet] eq "NULL"} {
            fail scan "chain $bit has no scan_in or scan_out net"
            continue
        }
        set out_net [$out getNet]
        set net [$in getNet]
        set length 0
        while 1 {
            set next [next_on_chain $net $out_net]
            if {[llength $next] != 1} {
                fail scan "chain $bit after $length flops reaches [llength $next] scan inputs or ends"
                break
            }
            if {$next eq "end"} {
                puts [format "check_floorplan: chain %d (%s): %d flops" $bit $clock $length]
                break
            }
            set name [$next getName]
            if {[dict exists $on_chain $name]} {
                fail scan "$name is on chains [dict get $on_chain $name] and $bit"
                break
            }
            dict set on_chain $name $bit
            incr length
            set domain [expr {[dict exists $flops $name] ? [dict get $flops $name] : "none"}]
            if {$domain ne $clock} { fail scan "$name on the $clock chain $bit is clocked by $domain" }
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL"} {
                fail scan "chain $bit ends at $name, whose QN is open"
                break
            }
        }
    }
}
set off_chain [lmap name [dict keys $flops] {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
if {[llength $off_chain]} {
    fail scan "[llength $off_chain] scan flops on no chain, e.g. [lindex $off_chain 0]"
}
set domains [lsort -unique [dict values $flops]]
foreach clock $domains {
    if {![dict exists $scan_chains $clock]} { fail scan "flops on $clock, which has no chains" }
}
if {![llength [lsearch -all -glob $failures scan:*]]} {
    pass scan "[dict size $on_chain] flops on [llength [concat {*}[dict values $scan_chains]]] chains"
}

# ============================================================================
# Verdict
# ============================================================================

if {[llength $failures]} {
    puts "check_floorplan: FAIL ([llength $failures] item(s))"
    exit 1
}
puts "check_floorplan: PASS"
