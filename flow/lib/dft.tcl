# ----------------------------------------------------------------------------
# dft.tcl
# Scan flop swap, clock tracing and chain stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc pin_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set pins [$bterm getBPins]
    if {![llength $pins]} { error "scan: port $name has no pin shape" }
    set box [[lindex $pins 0] getBBox]
    return [list [$box xCenter] [$box yCenter]]
}

proc pin_net {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} { error "scan: [$inst getName] has no pin $pin" }
    return [$term getNet]
}

proc is_register {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(DFF|SDF|ASYNC_DFF)} $master]
}

proc is_excluded {inst} {
    foreach pattern $::scan_exclude {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# The clock port that reaches a pin, through clock gates, buffers and
# inverters
proc clock_source {inst pin} {
    set net [pin_net $inst $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { error "scan: [$inst getName]/$pin has no clock" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { error "scan: clock net [$net getName] has no driver" }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [pin_net $cell CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [pin_net $cell A]
        } else {
            error "scan: clock of [$inst getName] passes $master [$cell getName]"
        }
    }
    error "scan: clock of [$inst getName] is too deep"
}

# Every functional flop becomes its SDFH twin, under the same name.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net scan_en]
    set swapped 0
    set kept 0
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
        if {![is_register $inst]} continue
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[is_excluded $inst]} {
            incr kept
            continue
        }
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R)$} $master -> drive vt]} {
            error "scan: $name is a $master, which has no scan twin"
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} { error "scan: no SDFHx${drive}_ASAP7_75t_$vt" }
        set nets [dict create D [pin_net $inst D] CLK [pin_net $inst CLK] QN [pin_net $inst QN]]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} { $group addInst $scan }
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped to SDFH, $kept synchronizer flops left out"
    if {!$swapped} { error "scan: no flop was swapped" }
    return $swapped
}

# Scan flops of each clock, in chains ordered by location. SDFH has only
# QN, so every link of a chain inverts.
proc stitch_scan_chains {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        dict lappend domains [clock_source $inst CLK] $inst
    }

    set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set report {}
    dict for {clock bits} $::scan_chains {
        if {![dict exists $domains $clock]} { error "scan: no scan flop on $clock" }
        set flops [dict get $domains $clock]
        dict unset domains $clock

        # Slices of equal count from west to east, each a serpentine in y
        set placed {}
        foreach inst $flops {
            lassign [$inst getLocation] x y
            lappend placed [list $x $y [$inst getName] $inst]
        }
        set placed [lsort -integer -index 0 [lsort -index 2 $placed]]
        set count [llength $bits]
        set total [llength $placed]
        set band [expr {5 * $dbu}]
        for {set chain 0} {$chain < $count} {incr chain} {
            set first [expr {$chain * $total / $count}]
            set last  [expr {($chain + 1) * $total / $count - 1}]
            set rows {}
            foreach entry [lrange $placed $first $last] {
                lassign $entry x y
                lappend rows [list [expr {$y / $band}] $x {*}$entry]
            }
            set ordered {}
            set direction -increasing
            foreach row [lsort -unique -integer [lmap r $rows {lindex $r 0}]] {
                set members [lsearch -all -inline -exact -index 0 -integer $rows $row]
                lappend ordered {*}[lsort $direction -integer -index 1 $members]
                set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
            }

            # The chain ends at the flop nearer its scan output pin.
            set bit [lindex $bits $chain]
            lassign [pin_location "scan_out\[$bit\]"] pin_x pin_y
            set head [lindex $ordered 0]
            set tail [lindex $ordered end]
            set head_distance [expr {abs([lindex $head 2] - $pin_x) + abs([lindex $head 3] - $pin_y)}]
            set tail_distance [expr {abs([lindex $tail 2] - $pin_x) + abs([lindex $tail 3] - $pin_y)}]
            if {$head_distance < $tail_distance} { set ordered [lreverse $ordered] }

            set previous [port_net "scan_in\[$bit\]"]
            foreach entry $ordered {
                set inst [lindex $entry end]
                [$inst findITerm SI] connect $previous
                set previous [pin_net $inst QN]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                    [$inst findITerm QN] connect $previous
                }
            }

            # Scan output through a buffer of its own, in place of the tie
            set out_net [port_net "scan_out\[$bit\]"]
            foreach term [$out_net getITerms] {
                if {[$term isOutputSignal]} {
                    set old [$term getInst]
                    $term disconnect
                    remove_dangling $old
                }
            }
            set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$bit"]
            [$driver findITerm A] connect $previous
            [$driver findITerm Y] connect $out_net
            lassign [[lindex $ordered end end] getLocation] x y
            $driver setLocation $x $y
            $driver setPlacementStatus PLACED
            lappend report [format "  chain %d  %-9s %5d flops" $bit $clock [llength $ordered]]
        }
    }
    if {[dict size $domains]} {
        error "scan: flops on clocks without chains: [dict keys $domains]"
    }
    puts "scan: chains stitched\n[join $report \n]"
}

# Removes a cell whose outputs no longer drive anything, and its
# input nets' drivers in turn (a tie behind a buffer)
proc remove_dangling {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getITerms]] > 1} {
            return
        }
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [llength [[$term getNet] getBTerms]]} {
            return
        }
    }
    set inputs {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs [$term getNet] }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[llength [$net getBTerms]]} continue
        if {![llength [$net getITerms]]} {
            odb::dbNet_destroy $net
            continue
        }
        set loads 0
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
        }
        if {!$loads && $driver ne ""} { remove_dangling $driver }
    }
}
