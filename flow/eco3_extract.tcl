# ----------------------------------------------------------------------
# eco3_extract.tcl          parasitics of the routed block for the third ECO round
# ----------------------------------------------------------------------

# As eco_extract.tcl, with the via cut resistances of the sign-off extraction (cut_rc.tcl), in a
# session of its own so that the routed database keeps its patch shapes and no resistance.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_routed.odb 6_1_fill.sdc

source $::env(PROJECT_ROOT)/flow/cut_rc.tcl
set_cut_resistances
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_1_routed.spef
