# ----------------------------------------------------------------------------
# scan.tcl
# Swap functional flops to scan flops
# ----------------------------------------------------------------------------

source flow/lib/common.tcl
source flow/lib/dft.tcl

read_stage floorplan

swap_scan_flops
global_connect
check_supply_pins

write_stage scan
