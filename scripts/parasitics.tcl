# ----------------------------------------------------------------------
# parasitics.tcl            parasitics of a database for the own checks
# ----------------------------------------------------------------------

# Sourced after read_db. CHECK_PARASITICS is a SPEF file, "extract" (the platform's RCX rules
# on the routed wires, written to CHECK_SPEF_OUT) or "placement" (an estimate for a placed
# database, never a sign-off figure). Returns a phrase for the verdict line.

proc load_parasitics {} {
    set block  [ord::get_db_block]
    set mode   $::env(CHECK_PARASITICS)
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
    }
    switch -glob -- $mode {
        *.spef {
            read_spef $mode
            return "SPEF [file tail $mode]"
        }
        extract {
            if {!$routed} {
                error "the database has no routed nets to extract"
            }
            # Vias get the cut resistances of the sign-off extraction, which the platform's
            # technology LEF lacks. The timer sees extracted parasitics only once they have
            # been read back.
            source flow/cut_rc.tcl
            set_cut_resistances
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
            write_spef $::env(CHECK_SPEF_OUT)
            read_spef $::env(CHECK_SPEF_OUT)
            return "extracted from $routed routed nets"
        }
        placement {
            source $::env(CHECK_RC_SETTINGS)
            estimate_parasitics -placement
            return "placement estimate, not a sign-off figure"
        }
        default {
            error "unknown parasitics source $mode"
        }
    }
}
