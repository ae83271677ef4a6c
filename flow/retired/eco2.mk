# ----------------------------------------------------------------------
# eco2.mk                   settings of the second ECO round up to r11 (retired)
# ----------------------------------------------------------------------

# Not part of the build since the threshold-swap round (eco5) took its place. It ran as the
# flow's stage eco2 (mk/flow.mk) up to commit f86c0ec, where make eco2 runs it.

# The second round runs the ECO script (eco.tcl) again on the first round's routed result, with
# its own extraction, and routes the nets it changes. Its settings are given to the platform's
# make on the command line, where they take the place of those in eco.mk.

# Setup margin of the second round (ps). The first round of eco-8 repaired setup to +10.79 ps
# on the placement estimate of the nets it changed, and its routed result read -20.17 ps (the
# same at SS in a scratch timing session on its final database): the routes of changed nets
# cost about 31 ps on the worst paths.
ECO2_SETUP_MARGIN ?= 30

# Slew and capacitance margin of the second round (percent), the first round's. A first try of
# the second round with 20% found 1,218 violations on eco-8, put 991 buffers on 894 nets and took
# setup from -20.17 to -38.83 ps before its setup repair; it was stopped. Nets that the round does
# not change keep their routed slews, so the margin serves only the new nets.
ECO2_SLEW_MARGIN ?= 10

# The port and gate mend runs with a threshold of 50 ps, over every port and gate output of
# eco-8's first round (worst 45.5 ps), so it changes nothing. Its branch of eco.tcl is the one
# that sets the placement estimate for the nets the repair changes; without it (the other
# branch) every changed net was timed with no wire (EST-0027): so in eco-7, and in the first try
# of this round, whose setup repair ended at -53.24 ps from -38.83 ps. eco.tcl is to set the
# estimate in every branch at its next change, which runs the first round again anyway.
ECO2_SETTINGS = ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO2_SLEW_MARGIN) \
                ECO_CLOCK_MEND=0 ECO_CLOCK_ROOTS=1 ECO_CLOCK_SLEW=50 ECO_REROUTE_ALL=0
