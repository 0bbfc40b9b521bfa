# ----------------------------------------------------------------------------
# route_eco.tcl
# Threshold-voltage swaps on the routed database
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_db $out_dir/routed.odb
read_corner_libraries {SS FF}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ============================================================================
# Extraction
# ============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/eco.spef

# ============================================================================
# Misses in each sign-off mode
# ============================================================================

set eco_hold_floor  2
set eco_setup_floor 2
set eco_spare_setup 30
set eco_spare_hold  10

# A later read of the SDC keeps the case analysis of an earlier one
proc load_mode {mode} {
    unset_case_analysis [get_ports {scan_en test_mode rst_n ring_rst_n}]
    set ::SIGNOFF_MODE $mode
    read_constraints
    foreach corner {SS FF} { read_spef -corner $corner $::out_dir/eco.spef }
}

proc slew_pins {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators
    set text [utl::redirectStringEnd]
    return [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} $text]
}

proc count_misses {label} {
    set misses 0
    foreach mode {func shift} {
        load_mode $mode
        set hold  [sta::worst_slack -min]
        set setup [sta::worst_slack -max]
        set slews [sta::max_slew_violation_count]
        puts [format "route_eco: %-6s %-5s setup %8.2f ps  hold %8.2f ps  slew misses %d" \
                  $label $mode $setup $hold $slews]
        if {$hold < $::eco_hold_floor || $setup < $::eco_setup_floor || $slews > 0} { incr misses }
    }
    return $misses
}

# ============================================================================
# Swaps
# ============================================================================

# Every cell of the kit has the same footprint and pins in each threshold
# voltage, so a swap moves no cell and no wire. A hold miss takes a slower
# cell on its data path, a setup miss faster cells, a slew miss a faster
# driver.
set approved {}
foreach line [split [read [set handle [open flow/cells/approved_cells.txt]]] "\n"] {
    if {[regexp {^(\S+)\s} $line -> name]} { dict set approved $name 1 }
}
close $handle

proc swap_vt {inst vt} {
    set ref [get_property $inst ref_name]
    if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $ref -> base old] || $old eq $vt} { return 0 }
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $base]} { return 0 }
    set name ${base}_ASAP7_75t_$vt
    if {![dict exists $::approved $name]} { return 0 }
    replace_cell $inst [lindex [get_lib_cells */$name] 0]
    lappend ::swaps [[sta::sta_to_db_inst $inst] getName] $name
    puts "route_eco: [get_full_name $inst] $ref to $name"
    return 1
}

set swaps {}
set swapped 0
if {[count_misses before] > 0} {
    for {set round 0} {$round < 8} {incr round} {
        set changed 0
        foreach mode {func shift} {
            load_mode $mode

            # Both searches run before any path is taken, and paths are
            # kept as pin lists: a path end held across a later search or
            # a swap crashed the timer.
            sta::worst_slack -max
            sta::worst_slack -min
            set hold_paths {}
            foreach end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                             -slack_max $eco_hold_floor] {
                lappend hold_paths [[$end path] pins]
            }
            set setup_paths {}
            foreach end [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                             -slack_max $eco_setup_floor] {
                lappend setup_paths [[$end path] pins]
            }
            set planned {}

            # Hold: the data-path cell with the most setup slack, one step slower
            foreach pins $hold_paths {
                set best ""
                set best_setup $eco_spare_setup
                foreach pin $pins {
                    if {[get_property $pin direction] ne "output"} { continue }
                    set inst [$pin instance]
                    set ref [get_property $inst ref_name]
                    if {![regexp {_ASAP7_75t_(L|SL)$} $ref -> vt]} { continue }
                    set setup [get_property $pin slack_max]
                    if {$setup > $best_setup} {
                        set best [list $inst [expr {$vt eq "SL" ? "L" : "R"}]]
                        set best_setup $setup
                    }
                }
                if {$best ne ""} { lappend planned {*}$best }
            }

            # Setup: every LVT and RVT cell of the path with hold to spare
            foreach pins $setup_paths {
                foreach pin $pins {
                    if {[get_property $pin direction] ne "output"} { continue }
                    set inst [$pin instance]
                    if {![regexp {_ASAP7_75t_(L|R)$} [get_property $inst ref_name]]} { continue }
                    if {[get_property $pin slack_min] > $eco_spare_hold} {
                        lappend planned $inst SL
                    }
                }
            }

            # Slew: the net's driver in SLVT
            foreach {line pin} [slew_pins] {
                set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"]
                if {$driver ne ""} { lappend planned [$driver instance] SL }
            }

            foreach {inst vt} $planned {
                incr changed [swap_vt $inst $vt]
            }
        }
        incr swapped $changed
        if {!$changed} { break }
    }
    count_misses after
}
puts "route_eco: $swapped cells swapped"

# ============================================================================
# Routed database with the swaps
# ============================================================================

# Extraction dropped the router's patches from this session's database, so
# the swaps are made on a fresh copy of the routed one.
set routed [odb::dbDatabase_create]
odb::read_db $routed $out_dir/routed.odb
set routed_block [[$routed getChip] getBlock]
foreach {name master} $swaps {
    [$routed_block findInst $name] swapMaster [$routed findMaster $master]
}
odb::write_db $routed $out_dir/routed_eco.odb
