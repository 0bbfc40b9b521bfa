# ----------------------------------------------------------------------------
# timing.tcl
# Placed timing in one sign-off mode
# ----------------------------------------------------------------------------

source flow/lib/common.tcl

set report_mode $::env(MODE)
set ::SIGNOFF_MODE $report_mode

read_stage placed
read_constraints
set_parasitics_model
estimate_parasitics -placement
source flow/lib/report.tcl
