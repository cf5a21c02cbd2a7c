# ============================================================================
# eco_rc.tcl : extracted parasitics of a routed level
# ============================================================================
# Run by a repair stage (the tile's and the cluster's) in a session of its
# own; ECO_SPEF names the output.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 4_cts.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
