# ----------------------------------------------------------------------
# cut_rc.tcl                via cut resistances of the sign-off extraction
# ----------------------------------------------------------------------

# The platform's technology LEF gives its cut layers no resistance, so an extraction from it
# counts every via as 0 ohm. Sign-off extracts with the resistances below (ohm a cut); the
# views and the third ECO round extract with them too. On eco-9 the difference was what hid
# signoff-7's slew misses from the second round: a 60 um data net of a BUFx12f driver read
# 97.0 ps at SS in sign-off (net47975), and nets of that kind were left alone by the round's
# design repair, which read them without via resistance. The database keeps none of this:
# a session sets it only for its own extraction.
proc set_cut_resistances {} {
    set cut_resistances {
        V1  17.2    V2  17.2    V3  17.2
        V4  11.8    V5  11.8
        V6   8.2    V7   8.2
        V8   6.3    V9   6.3
    }
    foreach {layer ohms} $cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
}
