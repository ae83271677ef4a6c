# ----------------------------------------------------------------------
# eco_extract.tcl           extraction of the routed block for the ECO
# ----------------------------------------------------------------------

# Runs in a session of its own and writes no database, since extraction rewrites the wires of
# the database it runs on and drops the router's patch shapes (eco.tcl says more).

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_fill.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_routed.spef
