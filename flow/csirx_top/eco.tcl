# ----------------------------------------------------------------------------
# eco.tcl
# Placement-stage engineering changes
# ----------------------------------------------------------------------------

# Sourced after detailed placement. Changes go here as plain commands,
# each followed by detailed_placement.

# Clock wire buffers
# Repair with ideal clocks buffers the clock nets as long wires: five
# buffers and 240 ps ahead of the tree's root. They are taken out, so that
# the tree builder buffers the whole net.
set clock_wire_buffers {}
foreach port {clk ring_clk} {
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach term [$net getITerms] {
            set inst [$term getInst]
            if {![$term isInputSignal] || ![string match wire* [$inst getName]]} continue
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            lappend clock_wire_buffers [$inst getName]
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}
if {[llength $clock_wire_buffers]} {
    puts "eco: [llength $clock_wire_buffers] clock wire buffers removed"
    remove_buffers {*}$clock_wire_buffers
    detailed_placement
}

# Repair on global-route estimates, in the placement stage only (the tree
# stage sources this file too)
# Around the crossbar the globally routed nets run well past the
# placement's estimate (77 ps of setup after routability-driven placement,
# and 118 ps before it), which the repair at global routing took too long
# to win back. A global route here gives the repair real wire lengths.
if {![info exists ::clock_tree_built]} {
    set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
    set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
    repair_design_all_modes
    repair_timing -setup -setup_margin 30 -skip_last_gasp
    estimate_parasitics -placement
    detailed_placement
}
