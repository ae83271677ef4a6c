..
   ----------------------------------------------------------------------
   interface.rst             Butterwort-MC ports, registers and rules
   ----------------------------------------------------------------------

=======================
Butterwort-MC Interface
=======================

1. Conventions
==============

This document gives everything that can be seen at the ports and registers of ``butterwort_mc``,
one HBM3 pseudo-channel controller slice. A transfer on a valid/ready channel takes place at a
rising ``clk`` edge at which valid and ready are both 1. Cycles are ``clk`` cycles unless stated.
Each core cycle *c* holds two DRAM command-clock slots, p0 at nCK 2\ *c* and p1 at nCK
2\ *c* + 1. A line is 64 bytes in two beats or bursts of 32 bytes. Beat 0 and burst 0 carry bytes
0 to 31. Reserved register bits read 0.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports. Both resets are asynchronous, and each
is synchronized in its own domain (section 9).

=================  ===  =====  ==========  ================================================
Name               Dir  Width  Clock       Meaning
=================  ===  =====  ==========  ================================================
``clk``            in   1      none        core and DFI clock, 1.25 ns
``rst_n``          in   1      async       core reset, active low
``pclk``           in   1      none        APB clock, 10 ns, asynchronous to ``clk``
``presetn``        in   1      async       APB reset, active low
``scan_en``        in   1      clk, pclk   scan shift enable, 1 in shift mode
``test_mode``      in   1      static      1 throughout scan test, 0 in functional mode
``scan_in``        in   9      clk, pclk   chain inputs, chains 0 to 7 on ``clk``, 8 on ``pclk``
``scan_out``       out  9      clk, pclk   chain outputs, 0 until the chains are stitched
=================  ===  =====  ==========  ================================================

2.2 NoC
-------

The following table lists the NoC ports, which sit on the west edge.

=====================  ===  =====  =====  ===========================================================
Name                   Dir  Width  Clock  Meaning
=====================  ===  =====  =====  ===========================================================
``noc_req_valid``      in   1      clk    request offered
``noc_req_ready``      out  1      clk    request accepted at this edge if valid
``noc_req_write``      in   1      clk    1 for a write, 0 for a read
``noc_req_addr``       in   34     clk    byte address, bits 28 to 6 used (section 4.1)
``noc_req_tag``        in   8      clk    returned with the acknowledge or response, not interpreted
``noc_wdata_valid``    in   1      clk    write beat offered
``noc_wdata_ready``    out  1      clk    write beat accepted at this edge if valid
``noc_wdata_data``     in   256    clk    beat data, byte *i* in bits 8\ *i* + 7 to 8\ *i*
``noc_wdata_strb``     in   32     clk    byte enables, 1 = byte written
``noc_wdata_last``     in   1      clk    0 on beat 0, 1 on beat 1
``noc_wack_valid``     out  1      clk    write acknowledge offered
``noc_wack_ready``     in   1      clk    acknowledge taken
``noc_wack_tag``       out  8      clk    tag of the acknowledged write
``noc_rsp_valid``      out  1      clk    read beat offered
``noc_rsp_ready``      in   1      clk    read beat taken
``noc_rsp_tag``        out  8      clk    tag of the read
``noc_rsp_data``       out  256    clk    beat data, byte order as write data
``noc_rsp_last``       out  1      clk    0 on beat 0, 1 on beat 1
=====================  ===  =====  =====  ===========================================================

2.3 DFI
-------

The following table lists the DFI ports, which sit on the east edge. *N* is 0 or 1 and names the
slot.

=========================  ===  =====  =====  ====================================================
Name                       Dir  Width  Clock  Meaning
=========================  ===  =====  =====  ====================================================
``dfi_row_valid_pN``       out  1      clk    row command in slot *N*
``dfi_row_cmd_pN``         out  3      clk    row command code (section 4.2)
``dfi_row_bank_pN``        out  5      clk    bank, 0 for a precharge all
``dfi_row_addr_pN``        out  14     clk    row for an activate, 0 otherwise
``dfi_col_valid_pN``       out  1      clk    column command in slot *N*
``dfi_col_write_pN``       out  1      clk    1 for a write, 0 for a read
``dfi_col_autopre_pN``     out  1      clk    auto-precharge after this burst
``dfi_col_bank_pN``        out  5      clk    bank
``dfi_col_addr_pN``        out  5      clk    {line in row, burst}
``dfi_wrdata_en``          out  1      clk    write data valid
``dfi_wrdata``             out  256    clk    write burst data
``dfi_wrdata_mask``        out  32     clk    1 = byte not written
``dfi_rddata_valid``       in   1      clk    read burst valid
``dfi_rddata``             in   256    clk    read burst data
``dfi_init_complete``      in   1      async  PHY ready, a level synchronized in two flops
=========================  ===  =====  =====  ====================================================

2.4 APB
-------

The following table lists the APB ports, which sit on the south edge.

=================  ===  =====  =====  ==================================================
Name               Dir  Width  Clock  Meaning
=================  ===  =====  =====  ==================================================
``apb_psel``       in   1      pclk   slave selected
``apb_penable``    in   1      pclk   access phase
``apb_pwrite``     in   1      pclk   1 for a write
``apb_paddr``      in   12     pclk   byte address, bits 1 and 0 ignored
``apb_pwdata``     in   32     pclk   write data
``apb_prdata``     out  32     pclk   read data, 0 on an error
``apb_pready``     out  1      pclk   transfer completes at this edge
``apb_pslverr``    out  1      pclk   transfer completes with an error
=================  ===  =====  =====  ==================================================

Every NoC, DFI and APB output comes straight from a flop, except ``noc_req_ready``,
``noc_wdata_ready`` and ``apb_pready``. These are a flop ANDed with the synchronized reset of their
domain and fall at the second edge of their clock after that reset input falls (section 9). The
slice takes a transfer exactly when the port shows valid and ready both 1. The fields of a
DFI slot whose valid is 0, and the data outputs while their valid is 0, have no meaning.

3. Handshakes
=============

3.1 NoC channels
----------------

A sender keeps valid at 1 and the payload stable until the transfer takes place. The slice does so
on ``noc_wack`` and ``noc_rsp``, and the NoC must do so on ``noc_req`` and ``noc_wdata``. The
slice's ready outputs do not depend on valid in the same cycle.

``noc_req_ready`` is 1 only when a queue entry, a write data queue line and a read reorder buffer
line are all free. It is computed a cycle ahead and may be 0 while resources are free, but it is
then 1 no later than the cycle after ``noc_req_valid`` rises.

A write carries exactly two data beats, sent in write-request order, beat 0 first. The slice
frames the beats by count. A beat whose ``noc_wdata_last`` does not match its position is stored as
counted and sets ``STATUS.framing_error``. ``noc_wdata_ready`` is 1 only while a write accepted
in an earlier cycle still lacks a beat and the acknowledge FIFO has room. A beat is therefore never
accepted in the cycle of its own request.

Each write receives one acknowledge on ``noc_wack`` with its tag once both of its beats are
stored, in write-request order. The slice holds up to four acknowledges, and while four wait,
``noc_wdata_ready`` is 0.

Each read receives two beats on ``noc_rsp``, beat 0 with ``noc_rsp_last`` 0 and then beat 1 with
``noc_rsp_last`` 1, both with the request's tag. Responses leave in read-acceptance order, and the
two beats of one read are never separated by a beat of another.

The NoC must not make the data of an accepted write wait for a request that has not been accepted
yet, or for the response of a read to the same line accepted after that write, or make
``noc_wack_ready`` wait for a read response. Each would deadlock, because the slice may need the
data before it can accept or serve that request, and it takes no write beat while four
acknowledges wait.

3.2 APB
-------

A transfer has a setup phase (``apb_psel`` 1, ``apb_penable`` 0) followed by an access phase
(both 1), and completes at the edge of the access phase at which ``apb_pready`` is 1. Every access
completes with at most one wait state, with two exceptions. A write to a parameter register
(address 0x010 and up) while ``CTRL.update`` is 1 waits until the update has finished. An access
in the four ``pclk`` cycles after ``presetn`` rises waits for the reset synchronizer to release. An
access to an unmapped address completes with ``apb_pslverr`` 1, and a write to it is ignored. A
write to ``STATUS`` is ignored without an error.

4. DFI commands
===============

4.1 Address mapping
-------------------

The following table gives the mapping from ``noc_req_addr`` to the DFI fields. Bits 33 to 29 and
5 to 0 are ignored.

===========  ========================  =================================
Address      Field                     DFI
===========  ========================  =================================
7:6          bank group                bank[1:0]
11:8         line in row               column address [4:1]
13:12        bank in group             bank[3:2]
14           stack ID                  bank[4]
28:15        row                       row address [13:0]
===========  ========================  =================================

4.2 Row commands
----------------

The following table gives the encodings of ``dfi_row_cmd_pN``.

====  ========  =============================================================
Code  Command   Fields
====  ========  =============================================================
0     ACT       bank, row in ``dfi_row_addr_pN``
1     PRE       one bank
2     PREA      all banks, bank field 0, issued only after a core reset
3     REFPB     one bank, which must be closed and idle
4     REFAB     reserved, never issued
5     RFM       one bank, which must be closed and idle
6, 7  none      unused
====  ========  =============================================================

4.3 Slot rules
--------------

The slice obeys the following rules in every cycle.

* At most one row command per slot, and at most one column command per cycle in p0 or p1.
* Two commands in one cycle never target the same bank.
* A command goes in the earliest slot that its timing allows. When two row commands of one cycle
  could both use p0, which of them takes p0 is free.
* A line takes two column commands to one bank, ``dfi_col_addr`` {line, 0} and then {line, 1}.
  Other column commands may come between them.
* For a write column command in cycle *C*, ``dfi_wrdata_en`` is 1 in cycle *C* + ``tphy_wrlat``
  with that burst's 32 bytes and ``dfi_wrdata_mask`` set to the inverted byte enables.
  ``tphy_wrlat`` is the value of ``TPHY_WRLAT``, or 3 where that is smaller.
* The PHY returns one ``dfi_rddata_valid`` cycle per read column command, in column command order,
  at any latency. Read data with no read outstanding is dropped and sets ``STATUS.stray_read``.
* No command issues while the synchronized ``dfi_init_complete`` is 0 or ``CTRL.enable`` is 0.
  Both reach ``clk`` through two-flop synchronizers, so commands stop within four ``clk`` cycles
  of either becoming 0. ``CTRL.enable`` becomes 0 at the ``pclk`` edge at which a write of 0
  completes, or with the other APB registers at an APB reset (section 9.3). Commands already
  issued complete, and their write data still leaves on time.

5. DRAM timing rules
====================

The following table lists the spacings the slice keeps. Each count is in nCK between the slots of
the two commands. "Same bank" means the same bank[4:0], and a value of 0 means no spacing.

===========  ===============================================================================
Register     Rule
===========  ===============================================================================
T_RCD        ACT to RD or WR, same bank
T_RP         PRE to ACT, REFPB or RFM, same bank. PREA to any ACT, REFPB or RFM
T_RAS        ACT to PRE, same bank
T_RC         ACT to ACT, same bank
T_RRD        ACT to ACT, any two banks
T_FAW        at most four ACT in any window of ``T_FAW`` nCK, whole slice
T_CCD_S      column to column, different bank groups
T_CCD_L      column to column, same bank group
T_WTR        WR to RD, any banks, the whole command-to-command spacing
T_RTW        RD to WR, any banks
T_RTP        RD to PRE, same bank
T_WR         WR to PRE, same bank
T_RFCPB      REFPB or RFM to any command to that bank
===========  ===============================================================================

An auto-precharge on a burst implies a precharge at the later of the burst plus ``T_RTP``
(``T_WR`` for a write) and the bank's activate plus ``T_RAS``. ``T_RP`` counts from the implied
precharge, and the bank counts as closed from it.

Refresh obeys the following rules.

* The refresh timer raises one bank's tick every floor(``T_REFI``/32) nCK, round robin over banks 0
  to 31. A tick adds one owed refresh to its bank. While the slice is enabled and the PHY is
  ready, no bank owes more than 8. While the slice is disabled or the PHY is not ready, ticks
  still add owed refreshes, up to 15 per bank, and the limit of 8 applies once they are paid.
* Each ACT adds 1 to its bank's RAA count. Each REFPB or RFM subtracts ``RAAIMT``, with a floor of
  0. Each REFPB also pays one owed refresh where the bank owes one.
* A bank with an RAA count at or above ``RAAMMT`` is not activated.
* A bank that owes 4 or more refreshes, or whose RAA count is at or above ``RAAMMT``, is urgent
  (section 8).

Software keeps ``T_REFI`` at 32 or more, ``RAAIMT`` at 1 or more and ``RAAMMT`` at or above
``RAAIMT``. The limit of 8 holds where ``T_REFI``/32 exceeds ``T_RP``, ``T_REFI`` exceeds both 64
and ``T_RFCPB``, and, under traffic, four ``T_REFI`` outlast the longest wait of an urgent refresh
(Butterwort-MC Specification, section 8). With shorter intervals refresh may fall behind.

6. Registers
============

6.1 Register map
----------------

The following table lists the registers. Addresses are byte addresses on ``apb_paddr``, and every
register is 32 bits wide. Timing values are in nCK except where stated.

=======  ============  ======  =======  ======  ================================================
Address  Name          Bits    Reset    Access  Meaning
=======  ============  ======  =======  ======  ================================================
0x000    CTRL          [1:0]   0        RW      control (section 6.2)
0x004    STATUS        [5:0]   0        RO      status (section 6.2)
0x010    T_RCD         [7:0]   24       RW      ``tRCD``
0x014    T_RP          [7:0]   24       RW      ``tRP``
0x018    T_RAS         [7:0]   53       RW      ``tRAS``
0x01C    T_RC          [7:0]   77       RW      ``tRC``
0x020    T_RRD         [7:0]   4        RW      ``tRRD``
0x024    T_FAW         [7:0]   24       RW      ``tFAW``
0x028    T_CCD_S       [7:0]   2        RW      ``tCCD_S``
0x02C    T_CCD_L       [7:0]   4        RW      ``tCCD_L``
0x030    T_WTR         [7:0]   24       RW      ``tWTR``
0x034    T_RTW         [7:0]   18       RW      ``tRTW``
0x038    T_RTP         [7:0]   8        RW      ``tRTP``
0x03C    T_WR          [7:0]   40       RW      ``tWR``
0x040    T_RFCPB       [9:0]   320      RW      ``tRFCpb``
0x044    T_REFI        [15:0]  6240     RW      ``tREFI`` per bank
0x048    RAAIMT        [7:0]   32       RW      RAA initial management threshold
0x04C    RAAMMT        [9:0]   96       RW      RAA maximum management threshold
0x050    TPHY_WRLAT    [3:0]   4        RW      write data latency in cycles, below 3 acts as 3
0x054    T_SETTLE      [11:0]  400      RW      wait after the reload of a core reset, in cycles
=======  ============  ======  =======  ======  ================================================

With bits 1 and 0 ignored, every other address is unmapped. ``TPHY_WRLAT`` reads back as
written. The registers from 0x010 up are the parameter registers, and the core uses them only as a
set committed by an update.

6.2 Control and status
----------------------

The following table gives the fields of ``CTRL`` and ``STATUS``.

=========================  ===  =====  ====================================================
Field                      Bit  Reset  Meaning
=========================  ===  =====  ====================================================
``CTRL.enable``            0    0      commands issue only while 1
``CTRL.update``            1    0      write 1 to transfer the parameter set, reads 1 until
                                       done, also while the reload after a core reset is
                                       transferred
``STATUS.loaded``          0    0      the core holds a committed set since its last core reset
``STATUS.update_pending``  1    0      an update is pending, as ``CTRL.update``
``STATUS.stray_read``      2    0      read data arrived with no read outstanding, sticky
``STATUS.framing_error``   3    0      a write beat's ``noc_wdata_last`` did not match, sticky
``STATUS.init_complete``   4    0      synchronized ``dfi_init_complete``
``STATUS.dirty``           5    0      a parameter register was written after the last update
=========================  ===  =====  ====================================================

The two sticky bits are held in the core and clear only at a core reset. Writing 0 to
``CTRL.update`` has no effect, and writing 1 while it is 1 starts nothing new. ``STATUS.dirty`` is
set by a write to any parameter register and cleared by a write of 1 to ``CTRL.update`` or by an
APB reset.

6.3 Parameter update
--------------------

Software writes the parameter registers and then writes 1 to ``CTRL.update``. The core captures
the set within four ``clk`` cycles of the completion of the ``CTRL.update`` write, commits it to
its shadow registers three cycles later and acknowledges. ``CTRL.update`` reads 0 again once the
acknowledge has fallen, normally within about ten ``pclk`` cycles. From the capture until eight
cycles after the commit, twelve cycles in all, no row or column command issues. A write to a
parameter register while ``CTRL.update`` is 1 waits with ``apb_pready`` 0 until it is 0, and then
completes.

7. Latency and throughput
=========================

The following table gives the latency and throughput at the ports. A latency counts from the
``clk`` edge at which the input is sampled to the first ``clk`` edge at which the output can be
sampled. The bounds hold on an idle slice with ``CTRL.enable`` 1, no update pending and no bank
timing running.

================================  =====  =======  ============================================
Quantity                          Bound  Planned  From and to
================================  =====  =======  ============================================
Read hit latency                  6      3 or 4   request transfer to burst 0 on the column port
Write hit latency                 6      3 or 4   later of request and beat 1 to burst 0
Read data latency                 5      4        ``dfi_rddata_valid`` to ``noc_rsp_valid``
Write data latency                exact           column command to ``dfi_wrdata_en``, ``tphy_wrlat``
Read stream                       2.0             cycles per line, row hits to consecutive lines
Write stream                      2.0             cycles per line, row hits, one beat per cycle
================================  =====  =======  ============================================

A hit latency applies to a request to an open row on an idle bank, with the queue otherwise empty
and, for a write, both beats already stored. The read data latency applies to a beat whose read is
at the head of the response order, with the output empty and ``noc_rsp_ready`` 1. The streams hold
while ``noc_rsp_ready`` and ``noc_wack_ready`` stay 1. The stream figures exclude refresh. A
refresh that closes a bank just ahead of a stream stalls it for up to ``T_RFCPB``. The testbench
reports the four quantities as ``hit_latency_cycles``, ``read_latency_cycles``,
``read_cycles_per_line`` and ``write_cycles_per_line``.

8. Requests that meet
=====================

The following table gives the outcome wherever two requests, or a request and another activity,
meet on one line, bank, row or resource. Where the order is free, the testbench accepts any order
that keeps the rules of sections 3 to 5.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Same line, any kinds
     - Served in acceptance order. The column commands of the later request come after both of the
       earlier one's.
   * - Same line, write then read
     - The read returns the line with the write's enabled bytes applied.
   * - Same line, read then write
     - The read returns the line as it was before the write.
   * - Same line, two writes
     - The line holds the later write's enabled bytes over the earlier write's result.
   * - Write with all byte enables 0
     - Acknowledged, and the line is unchanged.
   * - Same line, read behind a write without data
     - The read waits until the write has issued, and every later response waits behind it. Other
       lines proceed.
   * - Same line, any request behind a write without data
     - Like the write, takes no part in row scheduling until every older write to its line has both
       beats stored. Otherwise a read-back of a copy would hold open the row that the copy's source
       read needs.
   * - Same row, different lines
     - Order free. Responses and acknowledges still leave in acceptance order.
   * - Same bank, different rows
     - Order free. A miss waits for the older hits to its bank, and for at most 8 younger hits
       issued ahead of it. The bank is then precharged, or closed by auto-precharge on the last
       hit, and activated for the miss.
   * - Same bank group
     - Order free, with ``T_CCD_L`` between column commands.
   * - Reads and writes to different lines
     - Order free. Once 8 column commands have passed an open-row request blocked only by
       ``T_WTR`` or ``T_RTW``, no new line in the other direction starts until it issues.
   * - Write without both beats
     - Takes no part in row scheduling. It does not ask for an activate, does not keep its row
       open and issues no column command until both beats are stored.
   * - Open bank with queued hits
     - Never precharged while it has an uncapped queued hit that takes part in row scheduling, or a
       line with burst 0 issued and burst 1 not.
   * - Refresh, bank not urgent
     - Issued only when the bank is closed and has no queued request. A request that arrives after
       it waits ``T_RFCPB``.
   * - Refresh or RFM, bank urgent
     - Treated as a miss to the bank. Younger hits are capped after 8, the bank is closed when its
       older hits are done, and the refresh or RFM issues before any activate to it.
   * - RFM, RAA at ``RAAIMT``
     - Issued when the bank is closed and has no queued request.
   * - Full queue or data queue
     - ``noc_req_ready`` is 0, and no request is lost.
   * - Four acknowledges waiting
     - ``noc_wdata_ready`` is 0 until ``noc_wack`` takes one.
   * - ``noc_rsp_ready`` held at 0
     - The response stream stops. Reads already accepted still issue until the reorder buffer is
       full, and ``noc_req_ready`` then falls.
   * - Parameter update in traffic
     - No command issues from the capture until eight cycles after the commit. Requests, write
       beats, read data, acknowledges and responses still move. A spacing between a command
       before the commit and one after it meets the smaller of its old and new values. The slot
       of a command within such a spacing is free, and an implied precharge whose time is set by
       an activate before the commit counts as before it. Owed and RAA counts are kept, and new
       thresholds and ``T_REFI`` apply from the commit.
   * - Update of ``TPHY_WRLAT``
     - Software changes it only while no write is outstanding.
   * - ``CTRL.enable`` or ``dfi_init_complete`` at 0
     - No command issues, refresh included. Requests are accepted until the queue is full.
       Issuing resumes when both are 1 again, without a precharge all.
   * - Parameter write during an update
     - Waits with ``apb_pready`` 0 until ``CTRL.update`` is 0, then completes.

9. Resets
=========

9.1 Length
----------

Each reset lasts at least 4 ``clk`` cycles and 4 ``pclk`` cycles, 40 ns at the nominal clocks in
both modes. A core reset that must keep the DRAM contents ends within 11 us at the default
``T_REFI`` and ``T_SETTLE``, with ``dfi_init_complete`` high and ``CTRL.enable`` 1. The
Butterwort-MC Specification, section 12, derives both figures.

9.2 Core reset alone
--------------------

The following table gives the outcome of a core reset against traffic.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Outcome
   * - Ready outputs
     - ``noc_req_ready`` and ``noc_wdata_ready`` run normally up to the second ``clk`` edge after
       ``rst_n`` falls, or the third if ``rst_n`` falls within a setup time of the first, and fall
       at that edge. A request or beat transferred at these edges is taken like any other and is
       then one of the requests in the slice. No transfer takes place at the edge at which the
       core takes its reset values, and the NoC may withdraw a request or beat that it still
       offers once the ready output has fallen.
   * - Other outputs
     - The core runs normally up to the third ``clk`` edge after ``rst_n`` falls, or the fourth
       if ``rst_n`` falls within a setup time of the first, and a ``noc_wack`` or ``noc_rsp``
       transfer may still complete at these edges. At each of them a DFI slot carries a whole
       command or none, and a NoC output a whole beat or none. From the third (or fourth) edge
       every valid output and ``dfi_wrdata_en`` is 0 until the reset has ended.
   * - Requests in the slice
     - Lost. An accepted request gets no acknowledge or response once the valid outputs are 0,
       and a response cut after beat 0 is not completed. The NoC drops its outstanding requests
       and the beats of accepted writes.
   * - DRAM contents
     - A line is undefined if a write to it was accepted and its two beats had not both been
       driven on ``dfi_wrdata`` when ``rst_n`` fell. Every other line keeps its data.
   * - Read data after the reset
     - Read data with no read outstanding is dropped and sets ``STATUS.stray_read``.
   * - First request
     - The core runs from the fifth ``clk`` edge after ``rst_n`` rises, and ``noc_req_ready`` is
       0 until then. A request accepted as soon as ``noc_req_ready`` rises is queued and served
       normally.
   * - First commands
     - Once ``dfi_init_complete`` is 1 and the set has been reloaded, the slice waits
       ``T_SETTLE`` cycles. The first command, once ``CTRL.enable`` is 1, is PREA in p0. At the
       PREA each bank owes 8 refreshes and has its RAA count at the ``RAAMMT`` of the set then in
       force, and it receives a REFPB or RFM before its first activate. The refresh timer starts
       with the PREA. With ``T_SETTLE`` set as the specification requires, every spacing of
       section 5 also holds against the commands issued before the reset.
   * - Registers
     - The APB registers keep their values. ``STATUS.loaded``, ``STATUS.stray_read`` and
       ``STATUS.framing_error`` are 0. The shadow set holds the reset values until the reload
       commits.
   * - Reload
     - The reload transfers the parameter registers as they stand, once ``STATUS.dirty`` is 0. An
       update requested before or during the reset completes after it and serves as the reload.

9.3 APB reset alone
-------------------

The following table gives the outcome of an APB reset against traffic.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Outcome
   * - ``apb_pready``
     - Runs normally up to the second ``pclk`` edge after ``presetn`` falls, or the third if
       ``presetn`` falls within a setup time of the first, and falls at that edge. An access that
       completes at these edges completes normally, and a write takes effect until the registers
       take their reset values. A transfer still in progress then does not complete on the bus.
   * - Registers
     - Every APB register returns to its reset value, ``STATUS.dirty`` included, at the third
       ``pclk`` edge after ``presetn`` falls, or the fourth if ``presetn`` falls within a setup
       time of the first. ``CTRL.enable`` is then 0, and no new command issues, refresh included,
       until software sets it again.
   * - Shadow set
     - Untouched. No update comes from the reset alone.
   * - Update in progress
     - Committed only if the request was still present three cycles after the core's capture.
       A write of 1 to ``CTRL.update`` at the first or second ``pclk`` edge after ``presetn``
       falls transfers the whole written set, and the core commits it. The shadow registers hold
       the whole old set or the whole new set, never a mix. The schedulers resume within three
       cycles of the capture if the transfer is abandoned, and eight cycles after a commit.
   * - Core status
     - ``STATUS.loaded``, ``STATUS.stray_read`` and ``STATUS.framing_error`` keep their core
       values.
   * - First access
     - An access started in the first cycle after ``presetn`` rises waits until the reset
       synchronizer has released and then completes normally.

9.4 Both resets
---------------

When both resets are asserted together, every register, the shadow set and the core state return
to their reset values. After both have ended, the core reloads the default set, and
``STATUS.loaded`` rises. No command issues until software sets ``CTRL.enable`` and the conditions
of section 9.2 hold, and the first command is PREA in p0. The outcome does not depend on which
reset ends first.
