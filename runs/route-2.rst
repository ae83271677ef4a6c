..
   ----------------------------------------------------------------------
   route-2.rst               second routing, to the first GDS
   ----------------------------------------------------------------------

==========================================
Runs place-6 to route-2: the first GDS
==========================================

1. Causes taken from route-1
============================

route-1 spent 90 minutes on its first detailed-routing pass and left 55,987 violations, 80% of
them on M2 and M3 (eolKeepOut, shorts and spacing), where global routing had used 61% and 73%
of the tracks. Three causes were found in the database and the settings, and the next run
carries a fix for each:

* The M5 and M6 straps stood every 5.4 um. Each M5 strap takes a via stack from every M2 rail
  of its net, so every 2.7 um a column of V2 to V4 cuts blocked M3 and M4 beside it. The stock
  grid of the platform uses about 12 um. The straps now run at the M7 mesh's 10.8 um.
* The placer packed the control block to a density of 0.65 against a mean of 0.55, which put
  1,659 gcells of the north above 90% use. The target density is now 0.60.
* Global routing spread its wires by one flat adjustment of 0.25, and left the lower layers
  full while M4 to M7 stood at 22% to 51%. A hook before global routing now takes 0.40 of M2,
  0.32 of M3 and 0.20 of M4 to M7, so that the guides leave the router room on the crowded
  layers. The placer keeps the flat 0.25, so that it does not inflate cells for the loss.

Routing now runs on fourteen threads, pinned like the other stages.

2. Clock-tree and repair trials
===============================

Four trials on the database of place-5 (RTL of ``d24c461``) decided the tree settings of cts-6.
Subtree means are the mean clock arrival of the registers under each clock gate, at SS with
placement parasitics.

=========  ===============================================  ==================  ================
Trial      Change against cts-2                             Subtree means (ps)  Worst clock slew
=========  ===============================================  ==================  ================
cts-2      none, the tree of route-1.rst                    389 to 470          179 ps, 163 nets
cts-3      clock gates held where the placer put them       453 to 599          not measured
cts-4      a BUFx12f after every gate with a far load       not measured        153.8 ps
cts-5      cts-4 and buffers every 30 um instead of 60      361 to 476          153.1 ps, 132 nets
=========  ===============================================  ==================  ================

The tree builder moves each clock gate next to the delay buffers that it adds for latency
balance, up to 90 um from the registers that the gate clocks, and the gate's small driver then
ran the whole wire (cts-2). Holding the gates in place (cts-3) made the builder balance
against the far registers instead, and every subtree came later. A strong buffer after each
gate with a load beyond 25 um (35 gates) removed every gate-driven net from the slew misses,
and cts-6 keeps it with the 30 um buffer distance.

The misses that remain are leaf nets of the bank subtrees whose registers lie at both ends of
the core. The activate counters of ``u_refresh`` are clocked through the bank gates but are
placed by the APB strip in the south, about 160 um from the rest of their bank's registers,
and one leaf net of bank 14 spans both groups::

    clkbuf_3_4_0_u_bank_array.g_bank[14].u_bank.clk_regs   BUFx12f  (118.4, 141.5)
        u_bank_array.g_bank[14].u_bank.u_wr.count[7]       SDFHx1   (118.2, 171.2)
        u_refresh.g_bank[14].activate_count[5]             SDFHx2   (115.8,   6.8)
    slew at the counter's clock pin                         153 ps

Keeping those counters with their bank is a placement change for the next run.

Hold repair was timed on cts-2 (trial hold-1). It found 6,822 endpoints, took 1,617 s, and left
hold at -30.6 ps (against a 10 ps margin) with 7,259 more instances, 105,734 to 112,993. Setup
read -168.3 ps and -5.92 ns afterwards. That cost looked acceptable at the tree stage, so cts-6
repaired hold in full. On the netlist of place-6 it did not converge::

    Iteration | Resized | Buffers | Area  |   WNS    |     TNS      | Endpoint
            0 |       0 |       0 | +0.0% | -153.359 | -102157.641  | u_apb_registers.params[65]$_SDFF_PN1_/SI
         3000 |     ... |    2503 | +1.9% | -123.947 |  -35659.797  |
         5250 |     183 |    4488 | +2.8% | -123.947 |  -33354.785  |

After 28 minutes it was adding buffers without gain, and the run was stopped. The hold misses
come from the spread between the subtrees, so cts-7 builds the same tree without hold repair,
and the spread is the next fix.

A balance of the subtree means was then tried on the tree of cts-7 (trial balance-1, placement
estimates): BUFx2 chains after each early gate, taken from the root down one depth level at a
time, so that a gate moved only by the smallest lag in its own subtree. The means closed, and
hold did not improve.

==========================  ====================  ====================
Figure at SS                cts-7                 balance-1, legalized
==========================  ====================  ====================
Subtree means               374.3 to 498.0 ps     484.4 to 517.3 ps
Setup WNS / TNS             -167.9 ps / -9.82 ns  -197.2 ps / -9.76 ns
Hold WNS / TNS              -130.5 ps / -79.9 ns  -129.2 ps / -120.1 ns
Cells added                                       272 BUFx2
==========================  ====================  ====================

Most hold misses lie inside one subtree, not between subtrees: scan paths between registers
of one bank subtree whose two halves (north and the refresh counters in the south) sit about
100 ps apart, and input ports into the input-gate registers, whose hold budget counts from the
mean arrival. Setup lost 30 ps, because a delay after a gate moves its registers but not the
gate's enable check. The trial was dropped. The fixes that follow from it are keeping each bank's
registers together, so that a subtree has one arrival, and hold repair once the tree is sound.

The slow setup repair of cts-1 (16 s a move) was not caused by the port budgets' reference pin
at a gated register: with and without it, the first full timing took 65 s and each later cell
swap 3 to 5 ms. Its cause is still open, and setup is not repaired in this pass.

3. Global and detailed routing (grt-2, route-2, route-3)
========================================================

cts-7 went through global routing without its repair steps. The new adjustments left no overflow
and moved wire off the lower layers, against grt-1::

    Layer   Resource  Demand   Usage    (grt-1 demand)
    M2        465999  278157   59.69%   364090
    M3        708625  498839   70.40%   593763
    M4        638182  275955   43.24%   262022
    [INFO GRT-0018] Total wirelength: 1117657 um        (grt-1: 1208916 um)

The congestion map (runs/congestion.png) is drawn against the derated capacity, so its hot
spots in the north are not comparable with grt-1's picture.

The first detailed-routing pass of route-2 took 44 minutes on fourteen threads and left 38,178
violations against route-1's 55,987. The next pass reached 10% in 6.5 minutes, which put the
end of routing some hours out, so route-2 was stopped and route-3 ran the same database with one
pass only. It gave the first routed database and GDS:

=====================  ==============  ==============
Figure                 route-1         route-3
=====================  ==============  ==============
First pass             90 min, 8 thr.  40 min, 14 thr.
Violations after it    55,987          38,178
Wire length            1,019,457 um    926,148 um
Peak memory            31.2 GB         34.2 GB
=====================  ==============  ==============

.. image:: routed.png

4. Sign-off (signoff-1)
=======================

``make signoff`` on commit ``6ff11cf`` ran the whole sign-off on route-3 and the own checks. The
verdict was FAIL only for pending rows that no longer had a miss under them (gatesim, equiv,
rtl, crossings, placement, macros, grid, antenna, power, corners, parasitics and goals now pass),
and the rows were removed. What stays open:

=============  =====================================================================
Check          Figure
=============  =====================================================================
slack          setup -251 ps at SS (310 endpoints), hold -156 ps at SS (2,583)
clocks         clock slew 229.7 ps at TT, port skew 76.3 ps
electrical     data slew 448.5 ps at SS (3,940 pins), 13 scan ports unbuffered
routing        28,469 markers in 39 rules
drc            443 beyond the stock blocks, in 15 rules
lvs            2,453 shorts
ir             8.28% on VDD, 10.74% on VSS, at the read-buffer register files
structure      16 constant and 28 unread APB bits not yet allowed
=============  =====================================================================

The worst setup path runs from the request queue's bank field into write_ready
(u_request_queue.entry_bank[70] to u_column_scheduler.write_ready[0], -251 ps at SS), the loop
of review finding R10, which placement alone had brought to -61 ps. Setup is met at TT
(+115 ps) and FF (+216 ps), and in shift mode at every corner. The worst hold path is a scan
input into a bank register (scan_in[4] to u_bank_array.faw_count[9]/SI).

The own checks on route-3 gave SLVT 8.6% of cells, idle power 9.93% of full load (1.161 of
11.687 mW at TT), all nine chains shifting, no control output unknown after reset, and the
floorplan and scan check passing on the routed database. Clock transitions (234.4 ps) and clock
layers (1,018 shapes outside M5 to M7) fail.

The IR drop rose with the thinner lower straps. Routing and IR pull the strap pitch in opposite
directions, so the next grid keeps 10.8 um in the core and adds straps over the register files.

5. Not checked
==============

Timing was not repaired after the tree or after global routing, and detailed routing stopped
after one pass, so the timing, DRC and LVS figures above describe an unfinished layout. The
balance-1 trial was timed with placement parasitics only. runs/signoff.csv was not written,
since signoff-1 ran without --record.
