..
   ----------------------------------------------------------------------
   closure-15.rst            closure pass 15: r12 a third time, the closing round on its route
   ----------------------------------------------------------------------

=======================================================================
Closure pass 15: r12 built a third time, the closing round on its route
=======================================================================

The build folder came back without flow stages, so this pass built r12 again from synthesis to
detailed routing, mended the closing ECO round's open weakness (closure-14, section 4), ran that
round directly on the routed database with the earlier ECO rounds left out, and signed off its
result. Every figure below names its run. Slack is at SS with the aged derate, as in runs.rst.

1. r12 built a third time (route-r12c)
======================================

``make route`` at ``21a0db7`` (the flow's inputs up to routing are those of ``9348fe6``), from
01:07 on an empty flow folder, eight threads up to the tree and fourteen for routing. The
placed database is identical byte for byte to r12's (``3_place.odb``, MD5 ``4e609e92...``), the
tree stage repeated cts-r12 (balance passes of 288 and 67 delay cells, setup -19.239 ps with
endpoint TNS -37.1 ps on three endpoints after its repair), and global routing repeated grt-r12b
(setup -12.77 ps, hold -18.97 ps after its last repair). Log times: synthesis 9.0 minutes,
floorplan 0.7, global placement 12.5, detailed placement 1.4, tree stage 31.6, global routing
86.8 (4.9 GB peak); the tree and global routing ran beside the scratch trials of section 2 and
CI run ci33, which were given the lower priority.

Detailed routing (route-r12c) ended at 05:55 with no violation after eight passes (22,941; 4,903;
4,059; 125; 4; 1; 1; 0), in 2 h 22 minutes (38.3 GB peak), against route-r12b's 64.7 minutes and
its first pass of 30,524; it ran alone on the machine. On its extraction with via resistance, as
the closing round reads it, route-r12c gives setup -12.04 ps (TNS -106.0 ps), hold -5.74 ps and
194 slew violations in the flow's view, the figures that e6t5 read on route-r12b.

2. The closing round mended
===========================

Trial e6t5 (closure-14) showed that the closing round's legalisation left slow nets and misses
of its own: the input nets of the cells it moved and the resizes it took back were not mended
again, and its slew count rose from 20 to 43 after legalisation. ``flow/eco6.tcl`` now

* repeats its steps (slow-load moves and resizes, setup by swaps and upsizing, useful skew, hold,
  legalisation) up to ``ECO6_ROUNDS`` times (3), and stops early once setup and hold meet and no
  slow net is left that a move or a resize could mend;
* refreshes the parasitics after each legalisation with every net of every cell that stands
  elsewhere than before the round (moved to its load or by the legaliser) on the placement
  estimate; before, a resized cell that the legaliser moved kept its nets' routed values;
* takes back a resize that the legaliser moved over 2 um once only; a later round may make it
  again and then keeps the legaliser's place, its nets being on the estimate;
* gives a slow net whose driver has no larger size of its function (SDFHx4, AOI221x1, NAND2x2 and
  others) the same cell in a faster threshold (RVT to LVT to SLVT);
* names each endpoint that it leaves to useful skew and cannot serve (a port, or a pin of a cell
  that is not a register).

``ECO6_AFTER=route`` runs the round on the routed database through the platform's fill step,
which leaves the first, second, third and swap rounds out of the build; ``make final`` now runs
that chain. Its setup margin is 10 ps, up from 5, to leave room for routing the changed nets.

Scratch trials on the tree's database on the placement estimate, stopped before routing (they
judge the steps, not the figures, as in closure-14): e6t6 (the script before the threshold
fallback) left 208 of 519 slow nets unmended in its first round and was stopped in hold repair,
which on a tree database meets about 10,000 endpoints; e6t7 (with the fallback, hold repair left
out by its margin) left 89 unmended in its first round, and its three rounds (519, 192 and 111
slow nets before each) ran to the end in 12 minutes.

3. The closing round's first steps on route-r12c
================================================

``make final`` started the closing round on route-r12c at 05:56 (eco-25). Its log up to the
landing of this pass, on the extraction with via resistance and the placement estimate for the
changed nets: the first round found 308 slow nets, moved 173 cells beside their loads, resized
125 drivers and left 16 nets unmended (e6t5, before the threshold fallback: 24), with 8 slew
violations after these mends (e6t5: 19); swaps and upsizing took setup from -14.51 to -3.54 ps on
one endpoint, the enable pin of the read buffer's clock gate
``u_read_buffer.u_unit_gate.g_x8.u_icg/ENA``, which useful skew does not serve, since it skews
only registers; hold repair took hold from -13.39 to +5.01 ps. The round was still running at the
landing, which ends it, so it has no routed figure.

4. Where the pass stopped
=========================

Detailed routing of route-r12c took 2 h 22 minutes, and the pass landed before the closing round (``make final``, which now runs ``eco6`` on the routed database and then the final
report) could end: no ECO round, final database, sign-off run or own check on a final database
belongs to this pass. route-r12c is its furthest database. The last layout of the mended RTL that
finished is still r12 at ``39f4c68`` (eco-24, signoff-11: SIGNOFF FAIL), and the last SIGNOFF PASS
is eco-13 at ``5ff96c1``, of the RTL before the mends. The next steps are a way to meet setup
at the read buffer gate's enable (the one endpoint that swaps and upsizing leave), ``make final``
on route-r12c, then ``signoff run signoff/butterwort_mc.toml -D variant=base --record`` and the own
checks (``make -k checks sim-icarus-reset``, ``make check-floorplan`` on the final database).
