# ----------------------------------------------------------------------------
# place.tcl
# Global placement and scan stitching
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/dft.tcl

read_stage scan
read_constraints
set_parasitics_model
apply_dont_use

set_routing_layers -signal $min_layer-$max_layer

# Input buffers at the pins where the plan asks for them
foreach pattern $buffer_inputs {
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        set net [[[ord::get_db_block] findBTerm $name] getNet]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] \
            -buffer_name "input_buffer_[regsub -all {[][]} $name _]"
    }
}

# A block's setup may add options (the top's placement is routability- and
# timing-driven)
if {![info exists place_options]} { set place_options {} }
global_placement -density $place_density {*}$place_options

stitch_scan_chains
global_connect
check_supply_pins
check_constraints $out_dir/check_setup.rpt

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage global
