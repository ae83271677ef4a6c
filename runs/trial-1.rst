..
   ----------------------------------------------------------------------
   trial-1.rst               first full-size placement
   ----------------------------------------------------------------------

=========================================
Run trial-1: first full-size placement
=========================================

1. Setup
========

The full-size RTL at ``QUEUE_DEPTH`` 32 (the working tree just before commit ``da041c3``,
with the control units as they stood at 15:38) was synthesized on the derived kit and taken
through floorplan, scan replacement and global placement with ``make global-place`` at eight
threads. Synthesis took 29 minutes, almost all of it in ABC on the flat netlist.

2. Results
==========

The tools reported the following figures.

=====================================  ==================================
Figure                                 Value
=====================================  ==================================
Cells after synthesis                  90,048 (10,574 flops, 248 ICGs)
SLVT share at synthesis                25.7% of cells
Cell area with macros                  13,316 um2
Core outline                           132.2 x 198.7 um
Starting utilization                   53.8%
Scan                                   10,556 flops swapped, 22 kept out
Chains                                 8 x 1,293 (clk), 1 x 208 (pclk)
Routing overflow estimate              12.1% of tiles
Setup WNS / TNS at SS                  -510 ps / -1,227 ns
=====================================  ==================================

Lines from the reports::

    90048 1.33E+04 cells
    Outline: core 132.192 x 198.720 um, starting utilization 53.82%
    [INFO GPL-0042] Number of overflowed tiles: 10286 (12.09%)
    wns max -510.34
    tns max -1226551.50

The worst path runs from ``u_row_scheduler.last_close_bank[0]`` through the precharge pick and
the bank's grant decode into ``u_bank_array.g_bank[7].u_bank.u_ras.count[7]``: 1,693 ps of
arrival against 1,183 ps required. About 750 ps of it is in 18 buffers that placement inserted
for fanout and distance (``place*``), and 16 logic levels and the clock-to-output make the rest.

3. Diagnosis and next step
==========================

The cell count is 1.8 times the plan's 50,000. The flop count (10,574 against 7,700 planned)
comes mainly from the read buffer's return-order FIFO and tag table and from the age matrix;
the rest is wide selection logic. The loop path shows that the bank counters are loaded
directly from the grant, through a decode of the granted bank: the next step is to register
the grant and precompute the counters' load values per bank, and to cut the fanout of the pick
with per-bank copies. ``QUEUE_DEPTH`` 24, the low end of the allowed range, brings the count
nearest 50,000 and is set for the next run.

Not checked in this run: hold, placement legality (detailed placement not run), clock tree,
routing.

.. image:: placed.png
