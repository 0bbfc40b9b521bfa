# ----------------------------------------------------------------------------
# eco.tcl
# Placement-stage engineering changes
# ----------------------------------------------------------------------------

# Sourced after detailed placement. Changes go here as plain commands,
# each followed by detailed_placement.
