# ----------------------------------------------------------------------
# eco2.mk                   settings of the second ECO round on the routed block
# ----------------------------------------------------------------------

# The second round runs the ECO script (eco.tcl) again on the first round's routed result, with
# its own extraction, and routes the nets it changes. Its settings are given to the platform's
# make on the command line, where they take the place of those in eco.mk.

# Setup margin of the second round (ps). The first round of eco-8 repaired setup to +10.79 ps
# on the placement estimate of the nets it changed, and its routed result read -20.17 ps (the
# same at SS in a scratch timing session on its final database): the routes of changed nets
# cost about 31 ps on the worst paths.
ECO2_SETUP_MARGIN ?= 30

# Slew and capacitance margin of the second round (percent). After the first round's 10%, 76
# pins stood over the limit at SS on eco-8 (worst 169.1 ps); the global-route stage uses 20%,
# from r7's routed slews at 1.18 times the estimate.
ECO2_SLEW_MARGIN ?= 20

# The clock mends ran in the first round; the second leaves the tree alone.
ECO2_SETTINGS = ECO_SETUP_MARGIN=$(ECO2_SETUP_MARGIN) ECO_SLEW_MARGIN=$(ECO2_SLEW_MARGIN) \
                ECO_CLOCK_MEND=0 ECO_CLOCK_ROOTS=0 ECO_REROUTE_ALL=0
