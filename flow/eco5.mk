# ----------------------------------------------------------------------
# eco5.mk                   settings of the last ECO round (threshold swaps)
# ----------------------------------------------------------------------

# Setup margin of the swaps (ps). The swaps keep every wire, so the routed extraction that they
# are timed on stays exact; the margin covers the difference between the flow's timing view and
# the sign-off run's.
ECO5_SETUP_MARGIN ?= 5

# The repair's moves. Threshold swaps are the only moves that keep the layout; any other move
# fails the stage.
ECO5_SEQUENCE ?= vt_swap

ECO5_SETTINGS = ECO5_SETUP_MARGIN=$(ECO5_SETUP_MARGIN) ECO5_SEQUENCE=$(ECO5_SEQUENCE)
