# ----------------------------------------------------------------------------
# resize.tcl
# Design repair, timing repair and detailed placement
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

read_stage global
read_constraints
set_parasitics_model
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

# A buffer at every port that switches
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Slew, capacitance and fanout, then setup by sizing and buffering. The
# 20 ps margin covers what legalization takes back.
repair_design_all_modes
repair_timing -setup -setup_margin 20 -skip_last_gasp

# Legal placement
detailed_placement
source flow/$block/eco.tcl
optimize_mirroring

# Placement regions have served their purpose once the cells are legal.
# check_placement stops with a range error on a block that has regions
# and rows cut in the middle (the top's channels), so they are removed.
set db_block [ord::get_db_block]
foreach group [$db_block getGroups] { odb::dbGroup_destroy $group }
foreach region [$db_block getRegions] { odb::dbRegion_destroy $region }
check_placement -verbose
global_connect
check_supply_pins
write_stage placed

# Functional timing at placement, ideal clocks
estimate_parasitics -placement
set report_mode func
source flow/lib/report.tcl
