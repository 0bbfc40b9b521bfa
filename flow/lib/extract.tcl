# ----------------------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database, for a repair round that reads them
# ----------------------------------------------------------------------------

# STAGE names the database; its extraction is written beside it as
# STAGE.spef. Extraction drops the router's patches from the session's
# database, so it runs in a session of its own and the repair reads the
# database as routed.

source flow/lib/common.tcl

set stage $::env(STAGE)
read_db $out_dir/$stage.odb

# The kit has one set of extraction rules, used for both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$stage.spef
