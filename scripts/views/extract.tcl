# ----------------------------------------------------------------------
# extract.tcl               parasitics of the final database
# ----------------------------------------------------------------------

read_db $::env(VIEWS_ODB)

# Cut resistances as sign-off extracts with them (flow/cut_rc.tcl).
source flow/cut_rc.tcl
set_cut_resistances

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $::env(VIEWS_SPEF)
