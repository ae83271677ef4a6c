# ----------------------------------------------------------------------
# eco6.mk                   settings of the closing ECO round
# ----------------------------------------------------------------------

# The round runs flow/eco6.tcl on the result of the round named by ECO6_AFTER, with an
# extraction that gives vias sign-off's resistance (flow/eco3_extract.tcl). Its settings are given
# to the platform's make on the command line.

# The stage before it: route (the routed database, through the platform's fill step, which
# leaves every earlier ECO round out of the build), eco5 (the swap round, 6_1_eco5.odb) or eco
# (the first round, 6_1_eco1.odb), which leaves the second, third and swap rounds out.
ECO6_AFTER ?= route
ECO6_FROM   = $(FLOW_RESULTS)/$(if $(filter eco,$(ECO6_AFTER)),6_1_eco1.odb,$(if \
                  $(filter route,$(ECO6_AFTER)),6_1_fill.odb,6_1_eco5.odb))
# After routing, the platform's fill step writes the database and constraints that the round
# reads (6_1_fill.odb and 6_1_fill.sdc), as the first ECO round's recipe does.
ECO6_PREPARE = $(if $(filter route,$(ECO6_AFTER)),$(FLOW_ORFS) do-6_1_fill do-6_1_fill.sdc &&)

# Load transitions over these (ps, routed with via resistance, slowest corner) are mended: 3 ps
# inside the 45 ps clock limit and 5 ps inside the 75 ps data limit. signoff-11 read 19 data
# pins at 75.3 to 82.1 ps at SS, and the own check a clock pin behind a gate at 80.5 ps.
ECO6_CLOCK_SLEW ?= 42
ECO6_DATA_SLEW  ?= 70

# An output port counts as slow over ECO6_PORT_SLEW, since the timer's pin property reads ports
# below their path reports (eco3.mk).
ECO6_PORT_SLEW  ?= 56

# A delay cell or buffer with one slow load farther than ECO6_MOVE_REACH um goes beside that
# load. A resized cell that the legaliser moves more than ECO6_MOVE_LIMIT um takes back its
# old size and place, since its nets are timed on the routed values of their old wires.
# ECO6_MOVES 1 turns the moves on; they are off, since the placement estimate misjudges the
# long wire that a moved cell's driver then takes (eco-26, closure-16), and the slow net's
# driver is resized instead, judged on its routed wire.
ECO6_MOVES      ?= 0
ECO6_MOVE_REACH ?= 5
ECO6_MOVE_LIMIT ?= 2

# Setup margin (ps) of the threshold swaps and upsizing, and the moves they may make; hold
# margin (ps) of the hold repair that runs only if the changes broke it. The steps are repeated
# on the legalised result up to ECO6_ROUNDS times (flow/eco6.tcl). The setup margin leaves
# room for legalising and routing the changed nets: r12's first ECO round lost 8 ps from its
# estimate to its routes (eco-20), and the closing round 17 ps (eco-26, 10.1 ps after setup
# repair, -6.8 ps routed).
ECO6_SETUP_MARGIN ?= 15
ECO6_SEQUENCE     ?= vt_swap,sizeup
ECO6_HOLD_MARGIN  ?= 5
ECO6_ROUNDS       ?= 3

# Useful skew for the setup misses left after the repair: a delay cell of ECO6_SKEW_CELLS, the
# first whose clock shift covers the miss, in front of the capturing register's clock pin, if
# the paths it launches keep the setup margin and its inputs the hold margin; at most
# ECO6_SKEW_MAX ps. 0 turns it off.
ECO6_SKEW_MAX   ?= 40
ECO6_SKEW_CELLS ?= BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L \
                   HB4xp67_ASAP7_75t_L

# A clock gate's enable that misses gets one of ECO6_GATE_SKEW_CELLS in front of the gate's
# clock pin, which shifts the gate and its sinks; the gate's and its sinks' inputs may then lose
# up to ECO6_GATE_HOLD_LOSS ps of hold below the hold margin, for the round's hold repair to mend.
ECO6_GATE_SKEW_CELLS ?= BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L \
                        HB1xp67_ASAP7_75t_L
ECO6_GATE_HOLD_LOSS  ?= 25

ECO6_SETTINGS = ECO6_MOVES=$(ECO6_MOVES) ECO6_CLOCK_SLEW=$(ECO6_CLOCK_SLEW) ECO6_DATA_SLEW=$(ECO6_DATA_SLEW) ECO6_PORT_SLEW=$(ECO6_PORT_SLEW) \
                ECO6_MOVE_REACH=$(ECO6_MOVE_REACH) ECO6_MOVE_LIMIT=$(ECO6_MOVE_LIMIT) \
                ECO6_SETUP_MARGIN=$(ECO6_SETUP_MARGIN) ECO6_SEQUENCE=$(ECO6_SEQUENCE) \
                ECO6_HOLD_MARGIN=$(ECO6_HOLD_MARGIN) ECO6_ROUNDS=$(ECO6_ROUNDS) ECO6_SKEW_MAX=$(ECO6_SKEW_MAX) \
                'ECO6_SKEW_CELLS=$(ECO6_SKEW_CELLS)' \
                'ECO6_GATE_SKEW_CELLS=$(ECO6_GATE_SKEW_CELLS)' ECO6_GATE_HOLD_LOSS=$(ECO6_GATE_HOLD_LOSS)
