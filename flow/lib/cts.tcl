# ----------------------------------------------------------------------------
# cts.tcl
# Clock tree, timing repair across corners and legal placement
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_db $out_dir/placed.odb
read_corner_libraries {SS FF}
read_constraints
set_parasitics_model
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
estimate_parasitics -placement

# ============================================================================
# Clock tree
# ============================================================================

# The tree builder puts SRAMs on a macro tree of their own, which clocks
# them well ahead of the registers. Their clock pins leave the net here.
set sram_clock_pins {}
foreach inst [block_instances] {
    if {![info exists sram_master] || [[$inst getMaster] getName] ne $sram_master} continue
    set term [$inst findITerm clk]
    lappend sram_clock_pins $term [$term getNet]
    $term disconnect
}

if {[info exists clock_gate_master]} {
    set master [[ord::get_db] findMaster $clock_gate_master]
    set sized 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $clock_gate_cells} {
            $inst swapMaster $master
            incr sized
        }
    }
    puts "cts: $sized clock gates sized to $clock_gate_master"
}

# Clock gates with many sinks are cloned, so that no gated branch is
# much deeper than the rest (clock.tcl).
if {[info exists clock_gate_clone_limit]} {
    source flow/lib/gate_clone.tcl
    clone_large_gates $clock_gate_master $clock_gate_clone_limit $clock_gate_clone_size
}

repair_clock_inverters
clock_tree_synthesis {*}$cts_args

# With register_delay_trim N, the first N buffers of the longest chain of
# single-load buffers from the clk port are removed. That chain is the
# register tree's root, which the tree builder pads with delay buffers to
# meet the clock gates' branches, and it overshoots (clock.tcl).
if {[info exists register_delay_trim] && $register_delay_trim > 0} {
    set block_db [ord::get_db_block]
    set port_net [[$block_db findBTerm clk] getNet]
    set longest {}
    foreach load [$port_net getITerms] {
        if {[$load getIoType] ne "INPUT"} continue
        set chain {}
        set inst [$load getInst]
        while {[[$inst getMaster] getType] eq "CORE" && [string match BUF* [[$inst getMaster] getName]]} {
            lappend chain $inst
            set out [[$inst findITerm Y] getNet]
            set loads [lmap term [$out getITerms] { if {[$term getIoType] eq "INPUT"} { set term } else continue }]
            if {[llength $loads] != 1 || [llength [$out getBTerms]]} break
            set inst [[lindex $loads 0] getInst]
        }
        if {[llength $chain] > [llength $longest]} { set longest $chain }
    }
    if {[llength $longest] < $register_delay_trim + 2} {
        error "cts: the register tree's root chain has [llength $longest] buffers, too few to remove $register_delay_trim"
    }
    foreach inst [lrange $longest 0 [expr {$register_delay_trim - 1}]] {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach term [$output getITerms] {
            if {[$term getInst] eq $inst} continue
            $term disconnect
            $term connect $input
        }
        puts "cts: removed [$inst getName] ([[$inst getMaster] getName]) from the register tree's root"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }
}

# Each SRAM then gets a buffer of its own at its clock pin, fed from the
# register tree some levels above the nearest leaf. The SRAM is clocked
# ahead of the registers that drive it, which covers most of its 50 ps
# hold requirement and adds to the read path's margin.
set index 0
foreach {term root} $sram_clock_pins {
    set net [nearest_leaf_net $term $root]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set driver [[$net getFirstOutput] getInst]
        set net [[$driver findITerm A] getNet]
    }
    set block_db [ord::get_db_block]
    set buffer [odb::dbInst_create $block_db [[ord::get_db] findMaster $sram_clock_buffer] sram_clock_buffer_$index]
    set leaf [odb::dbNet_create $block_db sram_clock_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $leaf
    $term connect $leaf
    # The buffer goes into the channel that the SRAM's pins face (east of
    # a mirrored SRAM, west of an unmirrored one), past the rows' end.
    lassign [$term getAvgXY] found x y
    set step [expr {round(($macro_halo_x + 0.5) * [$block_db getDefUnits])}]
    if {[[$term getInst] getOrient] in {MY R180}} {
        $buffer setLocation [expr {$x + $step}] $y
    } else {
        $buffer setLocation [expr {$x - $step - [[$buffer getMaster] getWidth]}] $y
    }
    $buffer setPlacementStatus PLACED
    puts "cts: [[$term getInst] getName]/clk on [$leaf getName] from [$net getName]"
    incr index
}
global_connect

# A clock trunk of the block's own (clock_trunk in its clock.tcl) replaces
# the tree builder's wire buffers between the clock port and the root.
if {[info exists clock_trunk]} {
    source flow/lib/trunk.tcl
    build_clock_trunk $clock_trunk
}

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency_summary $out_dir/cts_latency.rpt

detailed_placement
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================

repair_design_all_modes
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 30
detailed_placement
source flow/$block/eco.tcl
optimize_mirroring
check_placement -verbose
global_connect
check_supply_pins
write_stage cts

estimate_parasitics -placement
set report_mode cts
source flow/lib/report.tcl
