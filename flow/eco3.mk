# ----------------------------------------------------------------------
# eco3.mk                   settings of the third ECO round on the routed block
# ----------------------------------------------------------------------

# The third round runs flow/eco3.tcl on the second round's routed result (6_1_eco2.odb), with an
# extraction that gives vias sign-off's resistance (flow/eco3_extract.tcl). Its settings are given
# to the platform's make on the command line.

# Clock buffers with a load pin slower than this (ps, routed parasitics with via resistance,
# slowest corner) are upsized and moved among their loads, 2 ps inside the 45 ps limit. signoff-7
# read nine register clock pins over the limit at SS (45.2 to 51.7 ps, tree leaf nets).
ECO3_CLOCK_SLEW ?= 43

# Slew and capacitance margin of both design repairs (percent), the earlier rounds'. With via
# resistance in its extraction the round reads the routed slews as sign-off does; the margin
# serves the nets it changes, which it reads on the placement estimate.
ECO3_SLEW_MARGIN ?= 10

# Setup margin (ps). Signoff-7 read +12.2 ps at SS. The second round's routes cost about 31 ps
# on its worst paths against their estimate, over a repair of some 1,800 cells; this round
# changes few nets on setup paths, so a smaller margin serves.
ECO3_SETUP_MARGIN ?= 20

# Hold margin (ps), the earlier rounds'. Signoff-7 read +9.3 ps at SS and the flow's view +9.27.
ECO3_HOLD_MARGIN ?= 5

ECO3_SETTINGS = ECO3_CLOCK_SLEW=$(ECO3_CLOCK_SLEW) ECO3_SLEW_MARGIN=$(ECO3_SLEW_MARGIN) \
                ECO3_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) ECO3_HOLD_MARGIN=$(ECO3_HOLD_MARGIN)
