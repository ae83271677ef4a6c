..
   ----------------------------------------------------------------------
   specification.rst         Butterwort-MC block specification
   ----------------------------------------------------------------------

===========================
Butterwort-MC Specification
===========================

1. Design
=========

Butterwort-MC is the controller slice of one HBM3 pseudo-channel. The SoC has one HBM3 stack of
32 pseudo-channels and instantiates the slice 32 times. The slice takes 64-byte line requests from
the network on chip (NoC), holds up to ``QUEUE_DEPTH`` of them in a request queue, schedules
activate, precharge, read, write, refresh and refresh management commands to the 32 banks of its
pseudo-channel, and drives a DFI-style 1:2 port toward the PHY. Write lines wait in a write data
queue until their column commands issue, and read data is put back into acceptance order in a
read reorder buffer. The DRAM timing parameters are programmed over APB.

The slice runs at 800 MHz, half the HBM3 command clock, and sustains one line every two cycles on
a row-hit stream (25.6 GB/s). It is built on a kit derived from ASAP7 for a 15-year automotive
qualification (section 14) and signs off at SS, 0.63 V and 100 C.

The block is implemented flat, as one level named ``butterwort_mc``. At about 50,000 cells and
nine macros a flat run fits the machine, and the one-cycle scheduling loop (section 5.2) lies
inside the control region, where a partition boundary would add budgets without relieving any
path. Sign-off times the block whole, and the project therefore has no flat-timing script of its
own.

The ports, the registers and every rule that can be seen at them are given in the Butterwort-MC
Interface. This document describes how the slice meets them.

2. Units
========

The slice has six units in eight instances. The following table gives their planned size at a
queue depth of 32. The counts are estimates until the first synthesis replaces them.

===========================================  =====  ======  ===============================================
Instance                                     Flops  Cells   Function
===========================================  =====  ======  ===============================================
``u_request_queue``                          2,800  11,000  entries, row-hit bits, age matrix, same-line order
``u_bank_array``                             1,400   9,000  32 bank state machines, bank-group and activate windows
``u_row_scheduler``, ``u_column_scheduler``    300   8,000  oldest-first and rotating picks, DFI command registers
``u_refresh``                                  500   3,000  refresh interval timer, owed and RAA counters
``u_write_queue``, ``u_read_buffer``         2,100   8,000  line queues around the macros, return order, skid buffer
``u_apb_registers``                            700   2,500  APB slave, parameters, crossing, core shadow registers
===========================================  =====  ======  ===============================================

SRAMs, clock gates and synchronizers sit behind the wrapper modules ``sram_128x64``,
``sram_64x64``, ``clock_gate``, ``sync_2ff`` and ``reset_sync``. The package ``butterwort_pkg``
holds the common types, among them ``timing_params_t`` for the shadow parameter set, and the
command encodings.

3. Address map
==============

The slice decodes bits 28 to 6 of ``noc_req_addr``. Bits 33 to 29 select the pseudo-channel in
the NoC and bits 5 to 0 address bytes within the line, and both are ignored. The fields are given
in the following table.

=====  ====================  =============
Bits   DFI use               Field
=====  ====================  =============
7:6    bank[1:0]             bank group
11:8   column address [4:1]  line in row
13:12  bank[3:2]             bank in group
14     bank[4]               stack ID
28:15  row address [13:0]    row
=====  ====================  =============

A line is two bursts of 32 bytes in one bank, and its two column commands must be ``tCCD_L``
(4 nCK, two cycles) apart. The next line of a sequential stream lies in the next bank group, only
``tCCD_S`` (2 nCK, one cycle) away. The column port therefore carries one command in every cycle
and one line every two cycles.

4. Request path and pipeline
============================

A request is registered at the west edge in stage Q0. In Q1 it is decoded and written into a free
queue entry with its hit bit and its dependency on older entries to its line. In Q2 a scheduler
picks it (section 5), and in Q3 its command leaves the DFI command register at the east edge. A
read to an open row on an idle bank thus reaches the DFI port three cycles after its handshake,
against the bound of six.

The hit bit written in Q1 is compared against the bank's next state, which includes an activate,
precharge or auto-precharge issued to the bank in the same cycle. Where that comparison does not
fit the cycle, the queue's own per-cycle hit update settles the bit one cycle later, and the
latency becomes four cycles.

A write asks for an activate, counts as a hit that protects its row and becomes eligible for a
column command only when both of its beats are stored. One registered flag per entry carries this
fact to both schedulers, which therefore never disagree about a write. A write's latency counts
from the later of its request and its last beat.

``noc_req_ready`` is registered and conservative. It is 1 only when a queue entry, a write data
queue line and a read reorder buffer line are all free, whatever the kind of the next request.
Every NoC and DFI output comes from a flop. The ready outputs also pass through an AND with the
synchronized reset of their domain, so that they are 0 at the edge at which the logic behind them
takes its reset values.

5. Scheduling and the bank state
================================

5.1 Picks
---------

Both schedulers pick in the same cycle from the same registered state. Up to two row commands and
one column command issue per cycle.

The column scheduler picks the oldest entry whose bank is open on its row, whose bank-group and
turnaround counters allow it, and which has no older entry to its line. It issues burst 0 and then
burst 1 of a line, and other lines may come between them. The row scheduler picks the oldest entry
that needs an activate, and separately a bank to precharge, refresh or refresh-manage. It takes the
banks for that pick in rotating order, starting from the bank after the one it picked last, so
every waiting bank is picked within 32 such commands. Each command goes in the earliest slot, p0
or p1, that its counters allow, because the counters run in nCK.

A bank is never a precharge candidate while it has an uncapped queued hit, or a line with one burst
issued, whatever its counters say. The two schedulers cannot act on one bank in one cycle.

The following rules bound every wait. Their numbers are given in the Butterwort-MC Interface,
section 8.

* Hit cap. Once 8 younger hits to a bank have issued ahead of a waiting miss to it, younger hits
  to that bank are capped, and the bank is precharged when its older hits are done. An urgent
  refresh is treated as a waiting miss.
* Auto-precharge. The column scheduler sets auto-precharge on burst 1 of the last uncapped hit to
  a row that a miss or a refresh is waiting to close, which saves a precharge command. It is not
  set while the other direction's recovery (``tWR`` after a write for a read burst, ``tRTP``
  after a read for a write burst) still runs, or in the cycle after the hit cap is reached,
  because the cap flag is registered. The bank is then closed by an explicit precharge.
* Turnaround. Once 8 column commands have passed an open-row entry that is blocked only by
  ``tWTR`` or ``tRTW``, no new line in the other direction starts until that entry issues. Lines
  with burst 0 issued finish first. Without this rule a stream of writes restarts the
  write-to-read turnaround at every burst, and a read hit behind it waits forever while also
  keeping its bank from being precharged for refresh.
* Parameter update. From the core's capture of an update request until eight cycles after the
  commit, twelve cycles in all, neither scheduler issues a command, while the write data of
  earlier commands leaves the delay line. An abandoned transfer releases them within three
  cycles of the capture.

5.2 The pick-and-update loop
----------------------------

The pick and the update of the bank state form one loop that must close in one cycle.
From registered entry state, registered per-bank ready flags and the age matrix, the loop computes
eligibility, the oldest eligible entry, the granted command and the next state of the bank, its
counters and the entry. Bank timing counters are precomputed, and each bank offers a registered
"ready next cycle" flag for each kind of command. The logic budget of the loop is 850 ps at SS
under the aged derate (section 16), and its registers use LVT flops.

5.3 Bank state
--------------

Each bank holds its state (closed, open or refreshing), its open row and counters for ``tRCD``,
``tRAS``, ``tRTP``, ``tWR``, ``tRP``, ``tRC`` and ``tRFCpb``. The bank array also holds the
slice-wide ``tRRD`` counter, the four-activate window, the ``tCCD_S`` and ``tCCD_L`` counters per
bank group and the ``tWTR`` and ``tRTW`` turnaround counters. An auto-precharge closes the bank at
the later of the burst plus ``tRTP`` (``tWR`` for a write) and the activate plus ``tRAS``, because
the DRAM holds an implied precharge until ``tRAS`` has passed.

6. Data paths
=============

Write data is registered at the west edge (W0) and written into the write data queue (W1). The
queue holds 64 lines in four ``fakeregfile_128x64`` macros, one beat of 256 bits across the four
at address ``{line, beat}``, and the byte enables in one ``fakeregfile_64x64``, half a word per
beat under the write mask. When a write column command issues, the queue reads the burst and
drives it on ``dfi_wrdata`` exactly ``tphy_wrlat`` cycles later. The read path from the command
register through the macro to the east edge takes three cycles, which makes 3 the smallest usable
``tphy_wrlat``. A line is freed after its burst-1 read. A write is acknowledged once both of its
beats are stored. Acknowledgements wait in a tag FIFO of four entries, and no write beat is
accepted while it is full.

Read data is registered at the east edge (R0), written into the read reorder buffer (R1), read
back as the head of the response order (R2) and registered at the west edge (R3). In-order read
data reaches the NoC four cycles after the DFI port, against the bound of five. The buffer holds
64 lines in four ``fakeregfile_128x64`` macros, allocated at acceptance as a ring. A return-order
FIFO of 128 entries, one for each burst that can be outstanding, maps each returning burst to its
line. A two-entry skid buffer at the output keeps the stream going when ``noc_rsp_ready`` falls.

Every macro reads one address and writes another in each cycle. The RTL never reads a line in the
cycle it is written, and the macro's behaviour on that collision does not matter.

7. Ordering
===========

Requests to one line are served in arrival order, reads and writes alike, through the same-line
dependency written in Q1. A read therefore returns the data of every write to its line accepted
before it. Requests to different lines have no order between them. Read responses return in read
acceptance order because reorder buffer lines are allocated in that order. Write acknowledgements
return in write acceptance order because write data arrives in that order.

8. Refresh and refresh management
=================================

The refresh interval timer raises one bank's tick every ``T_REFI``/32 nCK, round robin over banks
0 to 31, and each bank receives one tick per ``tREFI``. At the defaults this is 195 nCK between
ticks and 6,240 nCK (3.9 us) per bank. A tick adds one owed refresh to its bank. Each bank also
counts its activates (RAA count), and a per-bank refresh or refresh management command subtracts
``RAAIMT``.

A bank that owes refreshes, or whose RAA count has reached ``RAAIMT``, is refreshed when it is
closed and has no queued request. A bank that owes 4 refreshes, or whose RAA count has reached
``RAAMMT``, is urgent. It is treated as a waiting miss, which the hit cap bounds, and it is not
activated while its RAA count is at or above ``RAAMMT``. Once the refresh issues, the bank belongs
to refresh until ``tRFCpb`` has passed.

The longest wait of an urgent refresh is estimated from the hit cap. At most ``QUEUE_DEPTH`` - 1
older lines and 8 younger lines issue ahead of it, two bursts each, and in the worst case each
burst waits one cycle plus a ``tWTR`` turnaround of 12 cycles. At a depth of 48 this is
(47 + 8) x 2 x 13, about 1,430 cycles, and with ``tWR`` and ``tRP`` about 1,500 cycles or
3,000 nCK, under half the default ``tREFI``. A bank therefore owes at most 4 refreshes in
operation at the default timing. The testbench checks the limit of 8 directly at much shorter
intervals, for which this bound does not hold, inside the range in which the Butterwort-MC
Interface, section 5, gives that limit.

The refresh interval timer, the owed and RAA counters and the tick path run whether or not
requests are present. Refresh stops with every other command while ``CTRL.enable`` is 0 or
``dfi_init_complete`` is low. Software keeps the slice enabled while the DRAM holds data.

9. APB registers and their crossing
===================================

The APB registers hold the timing parameters in nCK, the refresh management thresholds,
``tphy_wrlat``, the settle time, an enable and status. They are listed in the Butterwort-MC
Interface, section 6. The core works from a shadow copy of the whole parameter set, which changes
only by a commit.

The set crosses to the core clock over a four-phase request and acknowledge. Setting
``CTRL.update`` raises the request, a ``pclk`` flop. The core synchronizes it in two flops and
captures the whole parameter bus, which is stable because parameter writes wait while an update
is pending. It commits the set to the shadow registers only if the request is still present three
cycles later, and then raises the acknowledge, a ``clk`` flop. The APB side synchronizes the
acknowledge, drops the request, waits for the acknowledge to fall and clears ``CTRL.update``. The
parameter bus itself is sampled without synchronizers, because the handshake holds it stable for
the whole capture.

An APB reset clears the request and the parameter registers at one ``pclk`` edge. If it does so
within three cycles of the capture, the core abandons the transfer. A set that the reset may have
changed is never committed, and the reset alone never produces an update. A ``CTRL.update`` write
that completes at one of the two ``pclk`` edges before the reset edge starts a transfer of the
whole written set. The reset clears the request at least 8 cycles later, and capture and commit
take at most seven, so the core commits the set whole.

After a core reset the core raises its own reload request, a ``clk`` flop synchronized into
``pclk``, and the APB side answers it with the same handshake. A dirty flag, set by every
parameter write and cleared by an update bit or an APB reset, holds the reload off while software
is part way through programming a set. A core reset during programming thus never loads half a
set.

Status bits made in the core (loaded, the sticky errors, initialization) reach ``pclk`` through
two-flop synchronizers.

10. Clocks and modes
====================

The following table gives the clocks in each mode.

=========  ===============  ====================  ================================
Mode       ``clk``          ``pclk``              Controls
=========  ===============  ====================  ================================
``func``   1.25 ns          10 ns, asynchronous   ``scan_en`` 0, ``test_mode`` 0
``shift``  10 ns (tester)   10 ns (tester)        ``scan_en`` 1, ``test_mode`` 1
=========  ===============  ====================  ================================

The core clock also clocks the DFI port, and each core cycle holds two command-clock slots.
Every path between ``clk`` and ``pclk`` is a crossing through a synchronizer or through a register
that the handshake holds stable, and is bounded to one core period (1,250 ps) in both modes.
``rst_n`` and ``dfi_init_complete`` are bounded the same way, and ``presetn`` to half an APB
period. The setup uncertainty is 38 ps and the hold
uncertainty 8 ps in every mode.

11. Clock gating
================

Idle standard-cell power must stay within 15% of full load while refresh keeps running, and most
flops must therefore sit behind clock gates. Every gate is an ASAP7 ICG with its test enable on
``scan_en``. Every register has at most one gate between the clock port and its clock pin, so the
gates all sit at the leaves of the tree and the tree builder sees them as siblings.

11.1 Gate enables
-----------------

Synthesis infers one ICGx2 for each enable that at least eight flops share. A condition that
covers a whole unit is therefore folded into the enables of the unit's registers. A register with
an enable of its own takes it together with the unit's condition, or alone where it implies that
condition, and a register without one takes the unit's condition as its enable. Each enable is
formed from the waking event itself, and nothing is lost in the first cycle after idle. The input
registers behind ``noc_req_valid``, ``noc_wdata_valid`` and ``apb_psel`` are enabled by those
ports. Each enable also holds the terms that other units raise toward it (the queue enable takes
the retire, at which credits return) and every running counter of its registers (the column
enable takes the DFI column valids and the ``tCCD``, ``tWTR`` and ``tRTW`` counters).

Every enable over registers with a reset includes the inverted synchronized output of its
domain's reset synchronizer (section 12.1), so that the registers see the reset whatever the unit
is doing and the enable is forced to 1 from an unknown state at power-up. Synthesis gates a flop
with a synchronous reset only when the reset lies under the enable. No enable is taken from a pick
or grant of the loop of section 5.2.

A register whose own enable covers fewer than eight flops is not gated by synthesis and would run
on the free clock. Such registers either hold through logic under a wider enable, which synthesis
then gates, or stay behind a gate written in the RTL through the ``clock_gate`` wrapper. The
following table gives the gates that synthesis infers.

=====================  =====  ==========  ====================================================
Enable                 Gates  Flops each  Registers
=====================  =====  ==========  ====================================================
Queue enable           1      676         request queue flags, copied bank flags, hit-cap and
                                          urgent counts, credits, some held through logic
Input valid            1      552         age and same-bank matrices, held through logic
Issue valid            1      896         read return-order entries, held through logic
Entry write            24     35          fields of one queue entry
Read line allocation   64     8           response tag of one read line
Write line allocation  64     14          pending entry of one write line
Acknowledge shift      4      8           one write acknowledge tag
Read advance           1      15          read buffer read address and tag
Read fire              1      9           read buffer held tag
Write data accept      1      15          write data stage slot, beat and tag
=====================  =====  ==========  ====================================================

The following table gives the gates written in the RTL. Synthesis infers no gate behind them.

=====================================  =====  =====  ================================================
Gate                                   Drive  Flops  Registers
=====================================  =====  =====  ================================================
``u_queue_input_gate``                 x4     31     request queue input register (Q0)
``u_row_gate``                         x4     106    row scheduler
``u_column_gate``                      x4     133    column scheduler
``u_startup_gate``                     x1     16     start-up state and settle count
``u_read_buffer.u_unit_gate``          x8     185    line ring, return-order pointers, beat and valid
                                                     flags, four register files
``u_read_buffer.u_input_gate``         x8     256    east edge read data register
``u_read_buffer.u_head_gate``          x8     265    west edge response register
``u_read_buffer.u_skid_gate``          x8     265    skid buffer
``u_write_queue.u_unit_gate``          x8     215    free list, pointers, acknowledge flags, write
                                                     latency delay line, five register files
``u_write_queue.u_input_gate``         x8     288    west edge write data register
``u_write_queue.u_output_gate``        x8     288    east edge write data register
``u_apb_registers.u_input_gate``       x2     29     APB input register (``pclk``)
``u_apb_registers.u_register_gate``    x4     157    APB register file (``pclk``)
``u_apb_registers.u_capture_gate``     x4     151    captured parameter set
``u_apb_registers.u_shadow_gate``      x4     151    shadow parameter set
``u_bank_array.g_bank[*].u_gate``      x2     105    state, counters, refresh credits and open row of
                                                     one bank
``u_bank_array.u_window_gate``         x1     42     activate spacing and four-activate window
=====================================  =====  =====  ================================================

The register files stay behind the unit gates of the read buffer and the write queue. Their
behavioural model would allow them on ``clk`` with their own read and write enables, but their
Liberty view charges 1.345 pJ at every edge of ``rclk`` and ``wclk`` whatever the enables, about
2.2 mW for each of the 18 clock pins at 800 MHz, which idle would then pay in full.

An ICGx4 at SS meets the 45 ps clock transition limit up to about 13 fF, about 20 clock pins, and
the platform does not resize gates. The wrapper's drive is chosen per use, a gate over a large
group drives a buffer tree, and every gated net is named to the tree builder. A gate whose
registers are placed in two distant groups is copied for the smaller group before the tree is
built (section 15.4), so the counts above are per enable, not per gate instance. A gate output that
drives buffers is above the leaf level and routes on M5 to M7.

11.2 Bank gates
---------------

Each bank has its own gate, whose enable is the OR of three terms.

* Registered state that covers every grant the bank could receive in the next cycle: a valid
  queue entry for the bank, or a pending precharge, refresh or refresh management command to it.
* Any running timing counter of the bank.
* The refresh tick, which is a register output, so the term and the owed increment fall in the
  same cycle.

The enable is never taken from the grant, because the grant comes at the end of the 850 ps loop
and would lengthen it. The bank gate is the only gate of the bank's registers, the refresh credits
and RAA counts included, and the open row holds through logic rather than an enable of its own.
The RAA and owed counters hold their value without a clock. During idle only the banks being
refreshed toggle.

11.3 Ungated flops
------------------

Only the refresh interval timer, the commit and status registers of the crossing on the core
side, the APB handshake and read data registers, the synchronizers and the reset synchronizers
are ungated, and they must stay under 2% of the flops. The synthesized netlist of variant
``sgl`` has 10,482 flops, of which 10,405 sit behind exactly one gate and 77 (0.73%) behind
none. The 18 register file clock pins sit behind exactly one gate, and no gate is clocked through
another.

12. Resets
==========

12.1 Reset structure
--------------------

``rst_n`` resets the core and ``presetn`` the APB side. Each has a reset synchronizer in its own
domain. Two flops with an asynchronous clear release the reset, and two further flops without one
take their output, so the synchronized reset asserts and releases at a clock edge. It is the
synchronous reset of every control flop, because ASAP7 has no scan flop with an asynchronous
reset. Its spread over the reset net is timed like any data path, so every register takes its
reset value at one edge. Data registers and macros have no reset. The ready outputs
(``noc_req_ready``, ``noc_wdata_ready`` and ``apb_pready``) are ANDed with the synchronized reset,
and the logic behind each port accepts on the same term, so no port accepts a transfer while the
logic behind it is in reset, and every transfer that the port shows is taken.

Edge 1 is the first clock edge after the reset input falls. The two further flops take the
assertion at edges 1 and 2, and the control flops take their reset values at edge 3, or at edge 4
if the input falls within a setup time of edge 1. Until then the registers run normally, so each
DFI slot carries a whole command or none and each NoC output a whole beat or none at every edge.
The ready outputs fall with the synchronized reset after edge 2, or edge 3 in the late case, so
they are 0 at the edge at which the control flops take their reset values. A request, write beat
or APB access offered at edge 1 or 2 is transferred as at any other edge. A request or beat taken
there is then in the slice and is lost with the rest of the queue, and a write line it completes
may still have its acknowledge taken at edge 3. An APB write taken there takes effect until the
registers reset at edge 3. The release reaches the control flops two edges after the release
synchronizer's, and they run from the fifth clock edge after the reset input rises. The ready
outputs stay 0 until then.

12.2 Minimum length
-------------------

Each reset must last at least 4 cycles of ``clk`` and 4 cycles of ``pclk``, which is 40 ns at the
nominal clocks in both modes. A reset must clear the handshake flops on both sides of the
crossing, and the other domain must see the cleared level before the reset ends. The four cycles
are made up as follows.

* One cycle for an assertion that lands just after an edge.
* Two edges through the two further flops of the synchronized output. The release passes the
  same two flops, so the time the control flops spend in reset is only moved by two edges, and
  these edges add nothing.
* One edge for the synchronously reset flops.
* Two edges of the receiving clock to carry the cleared level through a two-flop synchronizer.

12.3 Core reset alone
---------------------

A core reset empties the request queue, both data queues and the bank state, and keeps the APB
registers. The DRAM may still have a row open, a refresh running or a burst in flight, and the PHY
may be retraining. Once ``dfi_init_complete`` is 1 and the set has been reloaded, the slice waits
``T_SETTLE`` cycles. The first command, once ``CTRL.enable`` is 1, is a precharge all in slot p0,
and only then do other commands issue.

``T_SETTLE`` must cover the largest of ``tRAS``, ``tphy_wrlat`` plus ``tWR``, ``tRFCpb`` and the
PHY's read return latency. At the defaults the first three are 27, 24 and 160 cycles (35 in place
of 24 at the largest ``tphy_wrlat``). The default of 400 cycles (500 ns) allows a PHY read latency
of up to 400 cycles. Read data that returns with no read outstanding is dropped and flagged. A
line whose write was in flight at the reset is undefined.

The slice cannot know what the DRAM still owes. After a core reset every bank counts as owing 8
refreshes, with its RAA count at the ``RAAMMT`` of the set in force at the precharge all, and each
bank receives a refresh or refresh management command before its first activate.
The refresh interval timer starts with the precharge all, and no tick can take a bank past 8
while the slice waits.

12.4 Longest core reset that keeps the DRAM contents
----------------------------------------------------

Refreshes keep falling due while the slice is in reset, and none is issued. Let *W* be the time
from the assertion of ``rst_n`` to the precharge all, and *T* the per-bank interval ``tREFI``. The
derivation rests on the bound of section 8, that a bank owes at most 4 refreshes when the reset
asserts.

* The real debt of a bank in the DRAM grows by at most floor(*t*/*T*) + 1 over any time *t*.
* The slice's count starts at 8 when its timer starts and grows by at least
  floor((*t* - *W*)/*T*) over the same time.
* The real debt less the slice's count is at most 4 - 8 + floor(*W*/*T*) + 2.

The real debt stays at or below the slice's count, which the slice keeps at 8 or fewer, as long as
*W* is shorter than 3 *T*. At the default ``tREFI`` this is 11.7 us. After ``T_SETTLE`` (0.5 us)
and the reload (under 0.1 us), a core reset that must keep the DRAM contents lasts at most 11 us,
with ``dfi_init_complete`` high and ``CTRL.enable`` at 1 throughout. The RAA count needs no such
limit, because no activate issues during the reset and the slice never lets a bank pass
``RAAMMT``.

12.5 APB reset alone and both together
--------------------------------------

An APB reset returns the APB registers to their defaults and clears the update request and the
dirty flag. The shadow registers in the core are untouched. ``CTRL.enable`` returns to 0, and no
new command issues, refresh included, until software sets it again. Commands already issued
complete, and requests are still accepted until the queue is full. The sticky status bits live in
the core and survive an APB reset.

When both resets assert, everything returns to its default, and the core reloads the default set
after both have ended. ``CTRL.enable`` is then 0, and nothing issues until software enables the
slice.

13. Scan
========

Full scan uses nine chains. Chains 0 to 7 hold the ``clk`` flops, about 900 each, and chain 8
holds the ``pclk`` flops. No chain crosses clocks, and no lockup latch is needed. The reset
synchronizers, all four flops of each, and the clock-crossing synchronizers stay out of the
chains. Flops are replaced by SDFH scan flops after the floorplan and stitched by location after
global placement. The RTL keeps ``scan_in`` as unused inputs and ties ``scan_out`` to 0. SDFH has
only an inverted output, and the scan shift simulation expects the data to invert at every flop of
a chain. At 100 MHz a chain of 1,000 flops loads in 10 us. Synthesis ties the test enable of every
inferred clock gate low, and the stitch moves each of them onto the ``scan_en`` tree, so that
every gate passes the clock in shift.

14. Technology and the derived kit
==================================

The block signs off on a kit that ``make kit`` derives from the installed ASAP7 views into the
build folder. It copies the Liberty of every cell family and macro in use at SS, TT and FF, lowers
the maximum transition to 75 ps on data pins and to 45 ps on clock pins, adds the clock limit
where a clock pin had none, and changes nothing else. The macros have a typical view only, which
serves every corner.

The constraints apply the derates per corner, as the following table shows. The late derate at SS
is the 5% on-chip variation times the 6% aging allowance (1.05 x 1.06 = 1.113). The macros take
10% in place of 5% because their view is typical only (1.10 x 1.06 = 1.166).

==================  ====================  =====  ======================
Corner              Late, cells and nets  Early  Macros, late and early
==================  ====================  =====  ======================
SS (0.63 V, 100 C)  1.113                 0.95   1.166, 0.90
TT, FF              1.05                  0.95   1.10, 0.90
==================  ====================  =====  ======================

A flow session that holds several corners applies the SS derates, which is pessimistic for hold at
FF. Cells use LVT, RVT and SLVT, with SLVT held to 28% of cells.

15. Physical plan
=================

15.1 Outline
------------

The following table derives the core area from the planned cell counts at 54% utilization,
counted with the scan flops in place.

===========  ===========  ===============================
Item         Area (um2)   Basis
===========  ===========  ===============================
Scan flops   2,807        7,700 x 0.3645 (SDFHx1)
Other cells  4,200        42,000 x 0.10 (no cell below x1)
Macros       2,481        8 x 8.36 x 33.6 + 8.36 x 28.0
Total        9,488
Core at 54%  17,570       9,488 / 0.54
===========  ===========  ===============================

At 1.5 times as tall as wide, the width is the square root of 17,570/1.5, which is 108.2 um. On
the site grid (0.054 um) and the row height (0.27 um) the core is 108.0 um wide and 162.0 um
(600 rows) tall, 17,496 um2 at 54.2%. The outline is recomputed from the first synthesis and
frozen at RTL freeze.

The flow derives the outline from the synthesized netlist in the same way, with every flop
counted at the scan flop's area. The netlist of the frozen RTL (82,581 cells, 12,622 um2 of
cells and macros) gives the outline in the following table, which is frozen with the RTL and
joins the limits as a goal (run place-6).

==========  ===========  ===========  ==========
Outline     Width (um)   Height (um)  Area (um2)
==========  ===========  ===========  ==========
Die         133.056      196.560      26,153.5
Core        128.736      192.240      24,748.2
==========  ===========  ===========  ==========

The core margin is 2.16 um on every side, and the starting utilization is 54.29% at an aspect
of 1.49.

15.2 Floorplan
--------------

The core is split by data flow. The north part, 78.8 um tall, holds the control units (request
queue, schedulers, bank array, refresh), clustered because they form the one-cycle loop. Their
estimated 4,400 um2 fill it to about 52%. The south part holds the data band, 75.2 um tall (two
macro rows of 33.6 um with 2 um halos), and below it an 8 um strip along the south edge for the
APB registers.

In the data band the macros stand upright in two centred rows, the write data queue (five macros)
above and the read reorder buffer (four) below. Within a row the macros form back-to-back pairs,
the west one in R0 with its pins facing west and the east one in MY with its pins facing east. A
pair with halos is 20.72 um wide. The write row (two pairs and the byte-enable macro, 53.8 um)
leaves four channels of 13.5 um, and the read row (two pairs, 41.4 um) three channels of 22.2 um.
Every pin edge faces a channel of at least 10 um. The west channel holds the NoC-side data
registers and the east channel the DFI-side ones, and each 256-bit bus crosses the rows on M5 to
M7.

The pins are placed by interface, as the following table shows. A half edge of 81 um holds about
1,690 M4 tracks at 48 nm.

=================  =====  ========================================
Edge               Pins   Interfaces
=================  =====  ========================================
West, north part   55     NoC request and write acknowledge
West, south part   558    NoC write data and read response
East, north part   72     DFI row and column slots
East, south part   547    DFI write data, read data and status
South              106    APB, clocks, resets and test
=================  =====  ========================================

15.3 Power grid
---------------

VDD and VSS follow the cell rows on M1 and M2. Above them the core has M5 and M6 straps and an M7
mesh at 10.8 um, which keeps the via stacks from the rails off most of M3 and M4. The register
files draw most of the current (3.5 mW each in the sign-off power run, 31.5 of 43.3 mW, of which
1.2 mW a macro is an estimate added to the view's own figure), so each
macro and its 2 um halo carry a denser grid of their own. There the core straps on M5 to M7 stop,
and the macro's M7 straps join the core's M8. The macro supply pins on M4 reach the grid through
the M5 straps over the macro. M8 and M9 carry power only. The following table gives each rail's
straps, and the two rails of a layer are offset by half a pitch.

======  ===============  ==========  ==========  ======================================
Layer   Region           Width (um)  Pitch (um)  Joins
======  ===============  ==========  ==========  ======================================
M1, M2  cell rows        0.018       0.54        M2 to M5 at each M5 strap
M5      core             0.12        10.8        M6
M6      core             0.288       10.8        M7
M7      core             0.544       10.8        M8
M5      register files   0.12        2.16        macro pins (M4), M6
M6      register files   0.288       4.32        M7
M7      register files   0.544       4.32        M8
M8      whole die        1.8         10          M9
M9      whole die        2 x 1.8     40          bumps
======  ===============  ==========  ==========  ======================================

The design rules allow at most 2 um of width on M8 and M9, so each rail has two M9 straps 4 um
apart under every bump column. Each rail has a bump every 40 um in x and y, the two rails offset
by 20 um, which gives each rail 15 bumps over the die. The pads are 16 um square, and each pad
feeds both straps beneath it over its whole length. The IR analysis therefore feeds each bump at
eight points 2 um apart along each of the two straps, and the configuration lists these points as
the power sources. The north row of VSS bumps stands 4.4 um inside the die edge, so fewer of its
points lie on the straps.

Static IR drop must stay within 3% of the supply on each rail. The block is one level, and the
whole 3% belongs to it. On the routed database of route-3 with this grid (run grid-2), the drop
was 1.10% on VDD and 1.11% on VSS, worst at the standard cells beside write-queue macro 0. Most of
the former drop (8.28% and 10.74%, signoff-1) lay in M9, where each bump's current entered a
1.6 um strap at a single point.

15.4 Clock tree
---------------

``clk`` enters at the middle of the south edge. Its trunk runs on M5 to M7 to the clock gates, and
the leaf nets below the last buffer use the signal layers. The tree is built against the 45 ps
transition limit at SS, with leaf clusters of at most 12 sinks within 20 um and buffers every
30 um, and clock wires are estimated on M5. The trunk nets keep double spacing on M5 to M7.

The tree must reach the following figures at SS.

=======================================================  ===========================
Figure                                                   Target
=======================================================  ===========================
Insertion delay, mean over the registers                 about 300 ps or below
Spread of register means between subtrees that exchange  30 ps
data (the queue and bank-state branches of the loop)
Port skew, spread of arrivals at the port registers      62.5 ps
Clock transition at every clock pin                      45 ps
=======================================================  ===========================

The registers of a bank subtree are not all placed together. The refresh activate counters read
the APB parameters and sit by the APB strip, up to 175 um from the rest of their bank. Moving
them to their bank after placement added 16 to 19% of wire and overflowed global routing over the
bank state, so the flow leaves them where the placer puts them. Before the tree is built, every
gate whose registers fall into two groups with centres more than 60 um apart
(``GATE_CLONE_DISTANCE``) is copied, with the same clock, enable and test enable, and the copy is
placed at the smaller group and clocks it. The gate and its copy are then examined again, until no
gate has two such groups. Each group then has its own subtree, and every register still sits
behind exactly one gate. The copies are listed in the tree stage's report of clones.

The tree builder adds no dummy loads to balance the leaf nets, because a dummy load switches
with the clock through idle. After the tree, each clock gate whose load lies farther than 25 um
gets a BUFx12f driver, and a chain of delay cells at each early gate brings every gated subtree to
the latest mean among its siblings, from the leaves up. Where the gate's enable has at least 60 ps
of setup slack on the placement estimate, the chain stands behind the gate's output, where it
switches only while the gate is open, and its last cell is a buffer of the gate's drive (BUFx8
behind an ICGx8DC) that drives the subtree. Elsewhere the chain stands ahead of the gate's clock
pin, where its delay adds to the enable's slack and it switches through idle, and its last cell is
a BUFx2 (about 24 ps). HB cells (about 24 to 60 ps each) give the rest of a longer lag, because
they draw less power for their delay. Every cell that drives a clock net is held through the tree
stage's setup repair, so that the repair cannot resize the tree and undo its balance.

Each of the 18 macro clock pins (``rclk`` and ``wclk`` of nine macros) loads 25 fF, as much as
about 50 flops, and gets its own BUFx12f-class buffer in the pin channel. These buffers are hung
on the register tree after the tree is built, at the level that matches the flops' latency,
because the tree builder otherwise clocks the macros early on a separate branch. The skew between
macro and register clocks is held within the macros' 50 ps hold requirement.

Every gate of section 11 hangs directly on the trunk, so each subtree is balanced once, at its
gate's clock pin. The trunk still limits the insertion delay. On the trial tree of variant ``sgl``
at SS before repair, a register of ``clk`` lies on average 6.4 tree buffers and 3.7 delay cells
below the port and 2.5 buffers below its gate. The gates are clocked at 417 ps on average and the
registers at 464 ps (488 ps at most), so the insertion target is not met by the flow alone. The
subtree means lie within 24 ps of each other, those of the queue and bank-state branches within
18 ps, and the port registers within 64 ps.

15.5 Routing
------------

Signals use M1 to M7, and M8 and M9 carry power only. Clock nets above the leaf level use only M5
to M7, apart from the via stacks down to their pins. Data nets are buffered for the 75 ps limit.
The repeater distance is taken from Liberty, about 70 um for BUFx4 on M6 and M7, and repeaters
sit in the channels, never over a macro pair.

16. Budgets
===========

The budgets below are derived from Liberty at SS under the aged derate. None has been measured
yet. The launching flops are LVT SDFH with 90 ps clock-to-output at about 4 fF (100 ps derated)
and 29 ps setup. The uncertainty is 38 ps. About 170 ps of clock path lies below the common point,
and at the 0.163 spread between late and early derate it costs 28 ps. Each budget is the derated
time left, divided by 1.113 to give underated logic and wire.

.. list-table::
   :header-rows: 1
   :widths: 25 55 20

   * - Path
     - Derated time left (ps)
     - Logic and wire (ps)
   * - Register to register
     - 1,250 - 38 - 100 - 29 - 28 = 1,055, less 25 to 84 of skew between gated branches
     - 872 to 925
   * - Pick-and-update loop
     - 1,055 - 30 of skew between the queue and bank-state branches = 1,025
     - 921, planned at 850
   * - NoC input to first flop
     - 1,250 - 500 - 38 - 29 = 683
     - 613
   * - Last flop to NoC output
     - 1,250 - 500 - 38 - 100 = 612
     - 550
   * - DFI input to first flop
     - 1,250 - 625 - 38 - 29 = 558
     - 501
   * - Last flop to DFI output
     - 1,250 - 625 - 38 - 100 = 487
     - 438
   * - Macro read to register
     - 218 x 1.166 = 254, then 1,250 - 38 - 254 - 29 = 929
     - 835, or 790 with the macro clock 50 late
   * - Register to macro write
     - 1,250 - 38 - 100 - 50 (macro setup) = 1,062
     - 954
   * - APB input and output
     - 10,000 - 4,000 - 38 - 29 = 5,933
     - 5,330

The loop is planned at 850 ps, 71 ps inside the 921 ps available, to leave room for the wire that
routing adds. The DFI output path leaves 438 ps, which places the DFI registers in the east
channel. The macro rows use the typical-only macro view and are estimates.

Placed timing at SS, with scan flops, clock gates, derates and uncertainty in, must reach within
5% of the period (63 ps) before routing starts. Idle standard-cell power must stay within 15% of
full load, both taken from the workload run's activity at TT.

17. Queue depth
===============

``QUEUE_DEPTH`` is a parameter of ``butterwort_mc``, allowed from 24 to 48. The line rate holds
across that range, while the row-hit rate falls with fewer entries. The depth is set after the
first synthesis to bring the cell count nearest 50,000. The first synthesis (run synth-1) gave
90,048 cells and 10,574 flops at a depth of 32, so the lowest depth of the range, 24, comes
nearest, and it is the default. The following table gives the counts of the later syntheses at
that depth.

==========  ================================================  =======  ======  ========
Run         RTL                                               Cells    Flops   Area um2
==========  ================================================  =======  ======  ========
synth-1     depth 32, control units before the loop work      90,048   10,574  13,316
synth-2     depth 24, loop work and auto-precharge fix        82,656   10,353  12,575
synth-4     depth 24, copy rule and late hit-cap counts       86,055   10,482  12,929
synth-5     depth 24, guard from the command registers        82,581   10,482  12,622
==========  ================================================  =======  ======  ========

Area is the synthesized cell area with the nine macros. synth-5 is the RTL of commit
``d24c461``.

The count stays well above the plan's 50,000, mainly in flops (10,500 against 7,700) and in wide
selection logic. It lies within the sign-off limit of 1.5 times the 100,000 cells of the locked
specification.

18. Model checking
==================

Two Murphi models were checked with rumur before the scheduler RTL was written. The ordering
model covers requests, write data, acknowledges, column and row commands, read data and
responses as separate events, and checks same-line order, response and acknowledge order,
commands to closed banks, precharge of a half-issued line, refresh debt and deadlock. The
pipeline model steps the pick-and-update loop cycle by cycle with both schedulers, the hit bit
written in Q1, the cap and refresh urgency. Their sizes, what they leave out (tags, RFM, refresh
on more than one bank) and their run times are given in the model documentation of the
repository (Butterwort-MC scheduling protocol models, sections 2 to 5).

The models confirmed the review's races R2, R3 and R4 and the turnaround starvation on the plan
as first written, and passed with the fixes of sections 5 and 6. They found one further fault:
a read queued behind a same-line write that still lacks its data holds its row open as an
uncapped hit, so a master that copies from that row deadlocks. The rule that removes it is that
a request behind an older same-line write without data neither asks for an activate nor protects
its row. The RTL applies it through a registered flag per entry, which follows a chain of
same-line requests one entry a cycle and clears in the cycle after the write's data arrives. The models also
forced three decisions: a write without data is never a waiting miss, a closed bank with an
urgent refresh is refreshed before it is activated, and a waiting miss counts the line starts of
younger hits in its bank over every activation while it waits, and an urgent refresh counts the
line starts in its bank within one activation.

19. Verification and sign-off
=============================

A reference model and a self-checking testbench are written from this specification and the
Butterwort-MC Interface, apart from the RTL. The testbench has an HBM3 model on the DFI side that
checks every command against the programmed timing and returns read data, and a scoreboard fed by
the reference model. The following table lists its runs.

===========================================  ====================================================
Run                                          Covers
===========================================  ====================================================
``+test=workload``                           row-hit read and write streams, then idle with refresh
``+test=latency``                            hit latency and read data latency on an idle slice
``+test=random +seed=1``, ``+seed=2``        random traffic, write data delayed 0 to 40 cycles
``+test=collisions``                         one line, bank or row, requests meeting a row command, and
                                             auto-precharge a cycle after a same-bank burst of the
                                             other direction
``+test=queues``                             a full queue, full data queues, a full acknowledge FIFO
``+test=refresh``                            refresh and RFM deadlines under a hit loop over four banks and in
                                             idle, every bank served at a short ``T_RFCPB``, 8 line
                                             starts per activation of a bank urgent at ``RAAMMT``,
                                             and 8 REFPB per bank owed after a core reset
``+test=turnaround``                         a one-direction stream against an open-row request
``+test=registers``                          parameter updates in traffic, short programmed timing, every
                                             register at its address plus 1, 2 and 3
``+test=resets``                             core reset alone, mid-traffic and in each handshake cycle
``+test=transfer``                           APB reset alone, mid-traffic and in each handshake cycle
``+test=together``                           both resets together from a random start
===========================================  ====================================================

The workload run prints ``FIGURE read_cycles_per_line`` and ``FIGURE write_cycles_per_line``
with the window times for power, and the latency run prints ``FIGURE hit_latency_cycles`` and
``FIGURE read_latency_cycles``. Every reset run applies its reset at the minimum length of
section 12.2 and offers an access in the first cycle after the reset ends.

The RTL is frozen at commit ``d24c461``. A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, named in its commit.

The installed ``signoff`` command is the sign-off, with one configuration for the one level.
The level is flat, with no hardened partition, so sign-off's timing already covers every path
and there is no separate flat-timing script. The
project's own short scripts measure what it does not: SLVT share, clock transitions at SS, clock
layers on the routed database, idle against full-load power, utilization and outline, scan shift
through every chain, a four-state simulation in which no control output is unknown after
reset, and a simulation of two copies of the block, one with its reset nets 40 ps late, in which
every register that leaves its domain must match at every edge.
