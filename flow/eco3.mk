# ----------------------------------------------------------------------
# eco3.mk                   settings of the third ECO round on the routed block
# ----------------------------------------------------------------------

# The round runs flow/eco3.tcl on the first round's routed result (6_1_eco1.odb), with an
# extraction that gives vias sign-off's resistance (flow/eco3_extract.tcl). Its settings are given
# to the platform's make on the command line.

# Clock buffers with a load pin slower than ECO3_CLOCK_SLEW (ps, routed parasitics with via
# resistance, slowest corner) are upsized and moved among their loads, split where the loads
# spread, if ECO3_CLOCK_MEND is 1. signoff-7 read nine register clock pins over the 45 ps limit
# at SS (45.2 to 51.7 ps, tree leaf nets). eco-10 ran the mend (16 buffers, 10 split, trunk
# buffers made BUFx24) with the mended nets timed on the routed values of their old wires: routed,
# a leaf of the write queue's input subtree read 101.3 ps at FF at its registers' clock pins,
# hold fell to -54.8 ps at FF (-63.3 ps in the flow's view with both corners) and 39 slew
# violations stood (closure-8). The mend is off until it is judged on its own.
ECO3_CLOCK_MEND ?= 0
ECO3_CLOCK_SLEW ?= 43

# Slew and capacitance margin of both design repairs (percent), the earlier rounds'. With via
# resistance in its extraction the round reads the routed slews as sign-off does; the margin
# serves the nets it changes, which it reads on the placement estimate.
ECO3_SLEW_MARGIN ?= 10

# Setup margin (ps). Signoff-7 read +12.2 ps at SS. The second round's routes cost about 31 ps
# on its worst paths against their estimate, over a repair of some 1,800 cells; this round
# changes few nets on setup paths, so a smaller margin serves.
ECO3_SETUP_MARGIN ?= 20

# Hold margin (ps), the earlier rounds'. Signoff-7 read +9.3 ps at SS, as a scratch timing session
# at SS on eco-9 did (+9.27 ps); the flow's view with both corners loaded reads +2.02 ps.
ECO3_HOLD_MARGIN ?= 5

# Output ports slower than ECO3_PORT_SLEW (ps) get a port buffer of at least BUFx6f, moved to the
# port if it stands over ECO3_PORT_REACH um away. On eco-9 six noc_rsp_data ports read 76 to
# 102 ps at SS (signoff-7): two behind buffers 110 and 140 um away, four behind BUFx3 cells 35 um
# away. The threshold is read from the timer's pin property, which gives 60.2 to 61.4 ps at those
# four (a scratch timing session at SS on eco-9), where the path reports give 76 to 78 ps.
ECO3_PORT_SLEW  ?= 56
ECO3_PORT_REACH ?= 20

# Slew margin (percent) of the second repair of the nets into those port buffers, which design
# repair reads on the estimate and left at 61 to 65 ps at five of them in a try of this round.
ECO3_PORT_NET_MARGIN ?= 30

# Buffer chains (flow/buffer_chains.tcl): chains of at least ECO3_CHAIN_COUNT buffers in series on
# setup paths of clk with less than ECO3_CHAIN_SLACK ps of slack, whose head driver and end load
# stand at most ECO3_CHAIN_REACH um apart, are taken out and their head nets buffered again by
# design repair. On eco-14's database and SPEF a scratch session that took out 22 chains (64
# buffers, 2 to 9 a chain, 15 to 68 um; two chains 120 and 165 um long were left) and then ran
# this round's design and setup repair read +20.4 ps worst setup on the estimate, against -41.1 ps
# for eco-14's own repair and -14.3 ps for eco-15's at a 30 ps margin (closure-11). The slack
# limit is the round's setup margin.
ECO3_CHAIN_SLACK ?= 20
ECO3_CHAIN_COUNT ?= 2
ECO3_CHAIN_REACH ?= 80
ECO3_SETTINGS = ECO3_CHAIN_SLACK=$(ECO3_CHAIN_SLACK) ECO3_CHAIN_COUNT=$(ECO3_CHAIN_COUNT) \
                ECO3_CHAIN_REACH=$(ECO3_CHAIN_REACH) \
                ECO3_CLOCK_MEND=$(ECO3_CLOCK_MEND) ECO3_CLOCK_SLEW=$(ECO3_CLOCK_SLEW) ECO3_SLEW_MARGIN=$(ECO3_SLEW_MARGIN) \
                ECO3_SETUP_MARGIN=$(ECO3_SETUP_MARGIN) ECO3_HOLD_MARGIN=$(ECO3_HOLD_MARGIN) \
                ECO3_PORT_SLEW=$(ECO3_PORT_SLEW) ECO3_PORT_REACH=$(ECO3_PORT_REACH) \
                ECO3_PORT_NET_MARGIN=$(ECO3_PORT_NET_MARGIN)
