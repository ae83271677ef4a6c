..
   ----------------------------------------------------------------------
   integration.rst           Butterwort-MC datasheet for the SoC top
   ----------------------------------------------------------------------

=========================
Butterwort-MC Integration
=========================

1. Design
=========

Butterwort-MC is the controller slice of one HBM3 pseudo-channel, and the SoC places it 32 times.
It is delivered as one hardened level, ``butterwort_mc``, with a die of 133.056 x 196.560 um on
the kit derived from ASAP7 for automotive aging. The core clock runs at 800 MHz and the APB clock
at 100 MHz. The level signs off at SS (0.63 V, 100 C, aged derate), and TT and FF are checked as
well.

The ports, registers and protocols are given in the Butterwort-MC Interface. This datasheet gives
what the top needs to place, connect, time and test the block. Its figures are estimates from
layouts of the RTL before the four mends of closure pass 10 (APB address decode, auto-precharge
after a same-bank burst, close pick order, reset assertion), and the mended RTL is not signed off.
Unless a line names another run, they were measured on the routed database of run eco-9 (r8b's
layout after two ECO rounds, sign-off run signoff-7). Run eco-13, the same layout after four
rounds, was judged SIGNOFF PASS by sign-off run signoff-9, with insertion delay 413.6 ps and port
skew 38.3 ps at SS, IR drop 1.37% and block power 44.8 mW at TT. Three of the project's own checks
fail on it (clock transitions at the tree's own buffer inputs, clock layers and idle power at
19.03% of full load, section 11). The views were written from eco-13's final database and read
back (views-4). The layout of the mended RTL will replace these figures.

2. Ports and placement
======================

Every signal pin is a rectangle of 0.084 x 0.024 um on M4 on the west and east edges, and
0.024 x 0.084 um on M5 on the south edge. The north edge has no pins. The following table gives
the port groups and where their pins lie, in um from the south-west corner of the die (runs
route-3 and r7, whose pins are the same).

======================================  =====  =====  ====  ================
Group                                   Edge   Layer  Pins  Span (um)
======================================  =====  =====  ====  ================
NoC write data (``noc_wdata_*``)        West   M4     291   y 33.9 to 61.7
NoC read response (``noc_rsp_*``)       West   M4     267   y 61.8 to 87.4
NoC request, address bits 28 to 6       West   M4     34    y 94.2 to 98.2
NoC write acknowledge (``noc_wack_*``)  West   M4     10    y 94.6 to 98.3
NoC address bits 33:29 and 5:0          West   M4     11    y 193.4 to 194.3
DFI write data (``dfi_wrdata*``)        East   M4     289   y 35.1 to 78.9
DFI read data (``dfi_rddata*``)         East   M4     257   y 59.8 to 87.4
DFI row and column slots                East   M4     72    y 94.9 to 101.8
``dfi_init_complete``                   East   M4     1     y 100.5
APB                                     South  M5     81    x 2.2 to 62.5
``clk``                                 South  M5     1     x 66.5
``rst_n``, ``presetn``, ``pclk``        South  M5     3     x 70.7 to 71.7
``scan_en``, ``scan_in``, ``scan_out``  South  M5     19    x 70.6 to 72.6
``test_mode``                           South  M5     1     x 72.7
======================================  =====  =====  ====  ================

The NoC address bits 33 to 29 and 5 to 0, ``apb_paddr`` bits 1 and 0 and ``apb_pwdata`` bits 31
to 16 are not read by the slice, and ``apb_prdata`` bits 31 to 16 are tied to 0, because no
register is wider than 16 bits.
The abstract obstructs M1 to M9 over the whole outline, so the top routes no signal across the
block.

3. Clocks and modes
===================

The block has two clocks, each with its own port. The following table gives them in each mode,
with the ports that the mode holds by case analysis.

=========  ==============  ==============  ==============================
Mode       ``clk``         ``pclk``        Case values
=========  ==============  ==============  ==============================
``func``   1.25 ns         10 ns           ``test_mode`` 0
``shift``  10 ns (tester)  10 ns (tester)  ``scan_en`` 1, ``test_mode`` 1
=========  ==============  ==============  ==============================

The two clocks are asynchronous to each other. Every path between them ends in a synchronizer or
in a register that the APB handshake holds stable, and is bounded to 1,250 ps without a hold
check. In functional operation ``scan_en`` is left free in the constraints and must be held at 0
by the top. The setup uncertainty is 38 ps and the hold uncertainty 8 ps in both modes.

4. Port timing
==============

4.1 Budgets
-----------

Each budget is the part of the clock period that belongs to the top. An input budget is the
latest time at which the input may change after the clock edge, and an output budget is the time
the top needs from the output to its capturing register. Every minimum is 0, so an input may
change no earlier than the clock edge, and the block changes no output before it. The following
table gives the budgets in ps.

================================  =====  ===========  ===========
Ports                             Clock  ``func``     ``shift``
================================  =====  ===========  ===========
NoC, in and out                   clk    500          500
DFI, in and out                   clk    625          625
APB, in and out                   pclk   4,000        4,000
``scan_in``, ``scan_out`` 0 to 7  clk    500          4,000
``scan_in``, ``scan_out`` 8       pclk   500          4,000
``scan_en``                       clk    100          held at 1
``rst_n``, ``dfi_init_complete``  none   1,250 bound  1,250 bound
``presetn``                       none   5,000 bound  5,000 bound
================================  =====  ===========  ===========

The reset and ``dfi_init_complete`` inputs are asynchronous. Each carries a maximum delay from the
port in place of a clocked check, and no hold check. ``presetn`` is bounded to half an APB
period. The block was timed with a BUFx4_ASAP7_75t_L driving every input and
a load of 4 fF on every output.

4.2 Reference point
-------------------

The budgets do not count from the clock port. They count from the mean clock arrival at the
block's port registers, which is the clock edge at the port plus the mean insertion delay of
that clock. The top must therefore balance its own registers at the NoC, DFI and APB to that
arrival. The following table gives the mean insertion delay and the port skew, the largest
distance of a port register's clock arrival from that mean, in functional mode (run eco-9,
signoff-7).

========  ======  =========================  ==============  ==========
Clock     Corner  Mean insertion delay (ps)  Port skew (ps)  Limit (ps)
========  ======  =========================  ==============  ==========
``clk``   SS      413.4                      42.6            62.5
``clk``   TT      302.6                      38.6            62.5
``clk``   FF      247.3                      37.5            62.5
``pclk``  SS      150.8                      11.5            500
``pclk``  TT      108.5                      7.6             500
``pclk``  FF      87.1                       5.4             500
========  ======  =========================  ==============  ==========

The latest port register of ``clk`` is ``u_write_queue.stage_data[182]`` at SS and TT and
``u_write_queue.stage_data[193]`` at FF. The clock port drives a buffer at the port and a second
one halfway to the tree's root (the ECO's port mend), whose delay is part of these figures. The
timing models carry the derated spread of the insertion delay as clock tree paths (run r7,
views-2, gave 336 to 456 ps at SS; the models of views-3 on eco-9 were read back but their spread
was not read out).

5. Resets and start-up
======================

``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and asynchronous,
and each is synchronized in its own clock domain (Butterwort-MC Specification, section 12.1).
``dfi_init_complete`` is a level from the PHY that two flops on ``clk`` synchronize. The
following table gives the minimum length of each reset.

===========  ============================================  =====================
Reset        Minimum length                                At the nominal clocks
===========  ============================================  =====================
``rst_n``    4 cycles of ``clk`` and 4 cycles of ``pclk``  40 ns
``presetn``  4 cycles of ``clk`` and 4 cycles of ``pclk``  40 ns
===========  ============================================  =====================

Both clocks must run during a reset, because each reset clears the handshake flops on both sides
of the crossing. The start-up order is as follows.

1. Both clocks run, and ``rst_n`` and ``presetn`` are asserted together for at least the minimum
   length. Either may be released first, and the outcome is the same.
2. ``dfi_init_complete`` may rise at any time. No command issues while it is 0.
3. Where the defaults do not serve, software programs the timing registers over APB and writes 1
   to ``CTRL.update``. An access in the four ``pclk`` cycles after ``presetn`` rises waits until
   the synchronizer has released.
4. Software sets ``CTRL.enable``. Once ``dfi_init_complete`` is 1 and the set has been loaded, the
   slice waits ``T_SETTLE`` cycles (default 400, 500 ns). The first command, once ``CTRL.enable``
   is 1, is a precharge all in slot p0.

A core reset alone keeps the APB registers. It must end within 11 us, with ``dfi_init_complete``
high and ``CTRL.enable`` at 1 throughout, for the DRAM to keep its contents. The derivation is in
the Butterwort-MC Specification, section 12.

6. Scan test
============

Full scan uses nine chains of SDFH scan flops, stitched by location. No chain crosses clocks, so
no lockup latch is needed. The reset and crossing synchronizers are left out of the chains. The
following table gives the chains (run eco-9, ``make check-scan-shift``).

==========  ========  =====
Chains      Clock     Flops
==========  ========  =====
0, 2, 4, 6  ``clk``   1,278
1, 3, 5, 7  ``clk``   1,279
8           ``pclk``  208
==========  ========  =====

Chain *n* runs from ``scan_in[n]`` to ``scan_out[n]``.

The tester shifts at 100 MHz (10 ns on both clocks), with ``scan_en`` and ``test_mode`` at 1, so
a load of the longest chain takes 12.8 us. SDFH has only an inverted output, so the data inverts
at every flop of a chain and a chain of odd length returns the complement of what was shifted in.
Every clock gate takes ``scan_en`` as its test enable. ``test_mode`` is held at 1 throughout scan
test and at 0 in functional operation. It reaches no cell in the netlist of run r7, but the top
must drive it as described.

7. Supply
=========

7.1 Pins and bumps
------------------

The block has one supply, VDD, at 0.63 V at the sign-off corner, and its ground, VSS. Each is a
pin of six M9 straps, 1.8 um wide and running the height of the core, in pairs 4 um apart. The
following table gives the strap centres.

===  =====  ==============================================
Pin  Layer  Strap centres, x (um)
===  =====  ==============================================
VDD  M9     32.16, 36.16, 72.16, 76.16, 112.16, 116.16
VSS  M9     12.16, 16.16, 52.16, 56.16, 92.16, 96.16
===  =====  ==============================================

Each rail has a bump every 40 um in x and y, and the two rails are offset by 20 um. The bump pads
are 16 um square, each centred over a pair of straps of its rail, at the following positions.

====  ====================  ====================================
Rail  x (um)                y (um)
====  ====================  ====================================
VDD   34.16, 74.16, 114.16  12.16, 52.16, 92.16, 132.16, 172.16
VSS   14.16, 54.16, 94.16   32.16, 72.16, 112.16, 152.16, 192.16
====  ====================  ====================================

The drop analysis feeds each pad at eight points 2 um apart along each of the two straps beneath
it, 240 points on VDD and 222 on VSS, where the north row of VSS pads overhangs the straps' ends.

7.2 IR drop
-----------

Static IR drop must stay within 3% of the supply on each rail, from the bump to the cell. The
block is one level, and the whole 3% belongs to it, so the top must deliver the nominal supply at
the bumps. The grid drops 1.38% on VDD and 1.37% on VSS on the routed database of run eco-9
(signoff-7).

7.3 Power
---------

The following table gives the power of the block on the routed database of run eco-9, from the
activity of the testbench's workload run. Standard cells are counted apart from the register
files.

==================================  ======  ==========  ===========================
Case                                Corner  Power (mW)  Run
==================================  ======  ==========  ===========================
Standard cells, full load           TT      13.218      eco-9, make check-power-ratio
Standard cells, idle with refresh   TT      2.515       eco-9, make check-power-ratio
Idle against full load              TT      19.03%      eco-9, make check-power-ratio
Register files, nine macros         TT      31.5        signoff-7
Block, full load                    TT      44.8        signoff-7
==================================  ======  ==========  ===========================

The idle share must stay within 15%, and eco-9 misses it (route-3 had 9.93%). The always-on part of
the clock tree draws 1.60 mW of the idle power: the delay cells that balance the gated subtrees
in front of the gates' clock pins, the tree builder's own delay buffers and the buffers between
the root and the gates. Each register file counts 3.5 mW, of which 1.2 mW is an estimate that
the sign-off adds to the view's own figure. Leakage at SS was not measured separately.

8. Kit and derates
==================

The block and its neighbours must be timed on the same derived kit. ``make kit`` writes it into
``build/kit`` from the installed ASAP7 views with ``kit/derive_kit.py``, which lowers the maximum
transition to 75 ps on data pins and 45 ps on clock pins (Butterwort-MC Specification, section
14) and writes the aging derates as ``build/kit/derates.tcl``. That file sets one Tcl dictionary,
``kit_derates``, with a list of four factors for each corner: the late and early derates of cells
and nets, then the late and early derates of the register files. The following table gives its
values.

======  =====  =====  ====================  =====================
Corner  Late   Early  Register files, late  Register files, early
======  =====  =====  ====================  =====================
SS      1.113  0.950  1.166                 0.900
TT      1.050  0.950  1.100                 0.900
FF      1.050  0.950  1.100                 0.900
======  =====  =====  ====================  =====================

A user of the kit sources the file in the constraints of each corner's session and applies the
factors with ``set_timing_derate -late`` and ``-early`` on ``-cell_delay`` and ``-net_delay``, and
the register files' pair with ``-cell_delay`` on their cells, as the block's own constraints do.
The timing models of section 9 already carry the block's derates, so the top derates only its
own cells and nets.

9. Views
========

``make views`` writes the views into ``build/views`` from the final database of the flow
variant, or from another database given as ``VIEWS_ODB``, and ``make check-views`` reads each of
them back. On eco-9's database (run views-3, ``make views check-views check-views-negative
FLOW_VARIANT=e``) every view was written and read back, with 1,337 ports in each timing model,
1,293 of them with arcs, and no unannotated driver in any SPEF, and the damaged LEF and SPEF of
the negative check failed. The following table gives the views and their use.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - File
     - Contents
     - Use
   * - ``butterwort_mc.gds``
     - layout, as the flow streamed it
     - GDS merge, DRC and LVS of the top
   * - ``butterwort_mc.lef``
     - abstract: size, signal and supply pins with their layers, obstructions on M1 to M9
     - floorplan and routing of the top
   * - ``butterwort_mc.v``
     - final netlist, without fill, tap and other cells that have no signal pin
     - flat timing and LVS of the top, gate-level simulation
   * - ``butterwort_mc_SS.lib``, ``butterwort_mc_TT.lib``, ``butterwort_mc_FF.lib``
     - timing model of one corner in functional mode, derated, without an input driver
     - timing of the top with the block as one cell
   * - ``butterwort_mc_SS.spef``, ``butterwort_mc_TT.spef``, ``butterwort_mc_FF.spef``
     - parasitics extracted from the final database as sign-off extracts them, equal at every
       corner because the extraction rules hold one process corner
     - flat timing with the netlist
   * - ``butterwort_mc_func.sdc``, ``butterwort_mc_shift.sdc``
     - the block's constraints of one mode with the SS derates, the reference registers of the
       port budgets resolved
     - flat timing, and checking the top against the budgets

Each timing model is written in a session that holds only its own corner, because with several
corners loaded a fast model takes the slow clock-to-output, which hides hold misses at the top.
The models carry no input driver, so the top adds its own, and they include the clock insertion
delay of the block. For flat timing, the top reads the netlist with the SPEF of each corner.

10. Figures on the typical-only register-file model
===================================================

The nine register files have a typical view only, which serves every corner with a wider derate
(1.166 late and 0.90 early at SS, 1.10 and 0.90 at TT and FF). The following figures rest on that
view and are estimates until the macros have views of their own.

* Setup and hold of every path into or out of a register file, at every corner, among them the
  macro read and write budgets of the Butterwort-MC Specification, section 16.
* The skew between macro and register clocks, held within the macros' 50 ps hold requirement.
* The power of the register files: 3.5 mW for each macro in the sign-off power run, which the
  drop analysis counts. About 2.3 mW comes from the register-file view at TT, and 1.2 mW is added
  to each instance as an estimate of what the view leaves out.

Every port of the block is registered at the edge, so the arcs of the timing models start or end
at flops and do not pass through a register file.

11. Open items
==============

The sign-off command passes on eco-13 (signoff-9); the block is not yet signed off in full,
because three of the project's own checks fail. The following items are open, each with its
figure in the project's pending list and its cause in the run records.

=================================  ==========================================================
Item                               Figure and run
=================================  ==========================================================
Clock transitions at SS            58.4 ps at a tree balance buffer's input against 45 ps
                                   (eco-13, make check-transitions); every register and gate
                                   clock pin within 45 ps at each corner (signoff-9)
Clock layers                       815 clock shapes above the leaf level outside M5 to M7
                                   (eco-13, make check-clock-layers)
Idle power                         19.03% of full load against 15% (eco-13)
Clock insertion delay              413.6 ps at SS against about 300 ps (signoff-9)
=================================  ==========================================================

Setup, hold and the data and clock-pin slews are met at SS, TT and FF in both modes on eco-13
(worst setup +1.6 ps and worst hold +10.6 ps at SS, signoff-9), and every clock-gate enable
meets setup. The views of ``make views`` follow the final database and are written again for
each run.
