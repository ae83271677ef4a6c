# ----------------------------------------------------------------------
# eco4.mk                   settings of the fourth ECO round
# ----------------------------------------------------------------------

# Clock pins slower than ECO4_CLOCK_SLEW (ps, routed with via resistance, slowest corner) are
# mended on their leaf net. signoff-8 read ten register and gate clock pins at 45.5 to 51.9 ps
# against 45 at SS, each 14 to 30 um from its leaf driver, with the nearer loads at 24 to 37 ps.
ECO4_CLOCK_SLEW  ?= 44.5
ECO4_CLOCK_REACH ?= 12

# Data nets with a load slower than ECO4_DATA_SLEW (ps) are buffered. signoff-8 read seven data
# pins at 76.8 to 146.1 ps at SS, each a two-pin net of 5 to 10 fF behind a scan flop, an HB
# delay cell or a BUFx2, and three at 75.3 to 75.9 ps at FF behind a BUFx16f 38 um away; the
# limit is 75 ps. At 62 ps a try of this round found 150 nets, most of them flop outputs that
# no round has changed, whose routes stand.
ECO4_DATA_SLEW   ?= 72
ECO4_DATA_BUFFER ?= BUFx4f_ASAP7_75t_L

# Repairs after the mends, only where they are needed; the margins are the third round's.
ECO4_SETUP_MARGIN ?= 20
ECO4_HOLD_MARGIN  ?= 5
ECO4_SLEW_MARGIN  ?= 10

# Logic neighbours of a new or resized cell may be pushed along their row by up to ECO4_PUSH um
# to make room for it.
ECO4_PUSH ?= 2

# Only cells with at least ECO4_PUSH_SLACK ps of setup slack are pushed. In eco-12, which pushed
# any logic cell, routed setup fell from +5.98 to +0.05 ps.
ECO4_PUSH_SLACK ?= 30

# Nor are cells with a pin slower than ECO4_PUSH_SLEW ps: a long net near the limit can route
# slower again (eco-12 pushed _082629_ 0.4 um, and its 32 um net went from 66.7 to 81.8 ps).
ECO4_PUSH_SLEW ?= 50

# Changed data nets slower than ECO4_CHANGED_SLEW ps on the estimate are repaired again at a
# margin of ECO4_CHANGED_MARGIN percent, as a guard; eco-13's try found none.
ECO4_CHANGED_SLEW   ?= 50
ECO4_CHANGED_MARGIN ?= 30

ECO4_SETTINGS = ECO4_PUSH=$(ECO4_PUSH) ECO4_PUSH_SLACK=$(ECO4_PUSH_SLACK) ECO4_PUSH_SLEW=$(ECO4_PUSH_SLEW) \
                ECO4_CHANGED_SLEW=$(ECO4_CHANGED_SLEW) ECO4_CHANGED_MARGIN=$(ECO4_CHANGED_MARGIN) ECO4_CLOCK_SLEW=$(ECO4_CLOCK_SLEW) ECO4_CLOCK_REACH=$(ECO4_CLOCK_REACH) \
                ECO4_DATA_SLEW=$(ECO4_DATA_SLEW) ECO4_DATA_BUFFER=$(ECO4_DATA_BUFFER) \
                ECO4_SETUP_MARGIN=$(ECO4_SETUP_MARGIN) ECO4_HOLD_MARGIN=$(ECO4_HOLD_MARGIN) \
                ECO4_SLEW_MARGIN=$(ECO4_SLEW_MARGIN)
