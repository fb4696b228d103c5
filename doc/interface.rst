============================
BEV pooling engine interface
============================

The engine meets the SoC at two streams on ``clk`` (columns in on the west edge,
cell records out on the east edge), an APB3 slave on ``pclk``, a JTAG test
access port and the scan ports. Inside, the top reaches each partition over
flopped ports: a column stream, a record stream, a configuration port and the
BIST start. The data formats are given in *BEV pooling engine specification*,
Data formats.


Top ports
=========

Every stream port of ``bev_pool`` follows AXI4-Stream: a beat moves on a ``clk``
edge at which TVALID and TREADY are both high, and the sender holds a beat
stable until it moves. Outputs come straight from registers.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 1.35 GHz
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - Core reset, active low, synchronized inside
   * - ``s_col_tvalid``
     - 1
     - in
     - ``clk``
     - Column beat valid
   * - ``s_col_tready``
     - 1
     - out
     - ``clk``
     - Column beat taken when high with TVALID
   * - ``s_col_tdata``
     - 256
     - in
     - ``clk``
     - Depth or feature beat
   * - ``s_col_tlast``
     - 1
     - in
     - ``clk``
     - Last beat of a column record (beat 159)
   * - ``s_col_tdest``
     - 3
     - in
     - ``clk``
     - Camera, 0 to 5, sampled on beat 0
   * - ``s_col_tuser``
     - 7
     - in
     - ``clk``
     - Image column, sampled on beat 0
   * - ``s_col_free``
     - 6
     - out
     - ``clk``
     - Bit N high: partition N has a free bank or is disabled
   * - ``m_rec_tvalid``
     - 1
     - out
     - ``clk``
     - Record beat valid
   * - ``m_rec_tready``
     - 1
     - in
     - ``clk``
     - Downstream takes the beat
   * - ``m_rec_tdata``
     - 256
     - out
     - ``clk``
     - 16 channels of 16 bits
   * - ``m_rec_tlast``
     - 1
     - out
     - ``clk``
     - Beat 5 of a cell record
   * - ``m_rec_tid``
     - 3
     - out
     - ``clk``
     - Camera
   * - ``m_rec_tuser``
     - 14
     - out
     - ``clk``
     - Cell index, on every beat
   * - ``pclk``
     - 1
     - in
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - 1
     - in
     - asynchronous
     - APB side reset, active low
   * - ``paddr``
     - 14
     - in
     - ``pclk``
     - Byte address in the 16 KB window
   * - ``psel``, ``penable``, ``pwrite``
     - 1 each
     - in
     - ``pclk``
     - APB3 control
   * - ``pwdata``
     - 32
     - in
     - ``pclk``
     - Write data
   * - ``prdata``
     - 32
     - out
     - ``pclk``
     - Read data, 0 on an error
   * - ``pready``
     - 1
     - out
     - ``pclk``
     - Ends the access phase
   * - ``pslverr``
     - 1
     - out
     - ``pclk``
     - Error, valid with PREADY
   * - ``irq``
     - 1
     - out
     - ``clk``
     - Level interrupt, asynchronous to ``pclk``
   * - ``tck``
     - 1
     - in
     -
     - Test clock, 50 MHz
   * - ``trst_n``
     - 1
     - in
     - asynchronous
     - TAP reset, active low
   * - ``tms``, ``tdi``
     - 1 each
     - in
     - ``tck`` rising
     - TAP mode select and data in
   * - ``tdo``
     - 1
     - out
     - ``tck`` falling
     - TAP data out, 0 outside Shift-IR and Shift-DR
   * - ``test_mode``
     - 1
     - in
     - static
     - Selects the shift clocks and blocks the macros' chip enables
   * - ``scan_en``
     - 1
     - in
     - shift clocks
     - Shift enable, also the clock gates' test enable
   * - ``shift_clk0`` to ``shift_clk2``
     - 1 each
     - in
     -
     - Shift clocks of stagger groups 0, 1 and 2
   * - ``scan_in``
     - 16
     - in
     - ``shift_clk2``
     - Chain inputs (chains 0 to 7 enter ``u_part2``, 8 to 15 ``u_part5``)
   * - ``scan_out``
     - 16
     - out
     - ``shift_clk0``
     - Chain outputs from the top segments

The column stream is on the west edge, the record stream on the east edge, and
every other port on the south edge.


Partition ports
===============

All pins of ``bev_partition`` are on its south edge, column pins west of record
pins. Every input is captured by a flop near its pin and every output comes
straight from a flop. In shift mode the ``clk`` pin carries the group's shift
clock.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 16 48

   * - Port
     - Width
     - Dir
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - Core clock, or the group's shift clock in shift mode
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - Synchronous reset from the top's reset pipeline
   * - ``col_tvalid``
     - 1
     - in
     - ``clk``
     - Column beat, taken whenever high
   * - ``col_tready``
     - 1
     - out
     - ``clk``
     - High when the partition is out of reset
   * - ``col_tdata``
     - 256
     - in
     - ``clk``
     - Depth or feature beat
   * - ``col_tlast``
     - 1
     - in
     - ``clk``
     - Last beat of the record
   * - ``col_tuser``
     - 7
     - in
     - ``clk``
     - Image column, sampled on beat 0
   * - ``rec_tvalid``
     - 1
     - out
     - ``clk``
     - Record beat, taken whenever high
   * - ``rec_tready``
     - 1
     - in
     - ``clk``
     - Credit level from the top's merge FIFO
   * - ``rec_tdata``
     - 256
     - out
     - ``clk``
     - 16 channels of 16 bits
   * - ``rec_tlast``
     - 1
     - out
     - ``clk``
     - Beat 5 of a cell record
   * - ``rec_tuser``
     - 14
     - out
     - ``clk``
     - Cell index, on every beat
   * - ``col_free``
     - 1
     - out
     - ``clk``
     - A bank is free, or the partition is disabled (low in reset)
   * - ``cfg_valid``
     - 1
     - in
     - ``clk``
     - Configuration request, one cycle
   * - ``cfg_ready``
     - 1
     - out
     - ``clk``
     - High when the partition is out of reset
   * - ``cfg_write``
     - 1
     - in
     - ``clk``
     - Write when high, read when low
   * - ``cfg_addr``
     - 9
     - in
     - ``clk``
     - Word address
   * - ``cfg_wdata``
     - 32
     - in
     - ``clk``
     - Write data
   * - ``cfg_rvalid``
     - 1
     - out
     - ``clk``
     - Answer, one cycle per request
   * - ``cfg_rdata``
     - 32
     - out
     - ``clk``
     - Read data, 0 for writes and errors
   * - ``cfg_error``
     - 1
     - out
     - ``clk``
     - Request refused, no effect
   * - ``mbist_start``
     - 1
     - in
     - ``clk``
     - One-cycle pulse that starts the partition's BIST
   * - ``mbist_done``
     - 1
     - out
     - ``clk``
     - BIST finished, held until the next start
   * - ``mbist_fail``
     - 1
     - out
     - ``clk``
     - A bit mismatched, held until the next start
   * - ``test_mode``
     - 1
     - in
     - static
     - Blocks every macro's chip enable
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - Shift enable, also the clock gates' test enable
   * - ``scan_in``
     - 8
     - in
     - ``clk``
     - Chain inputs
   * - ``scan_out``
     - 8
     - out
     - ``clk``
     - Chain outputs


Streams at the partition boundary
=================================

Because both sides of the boundary are flopped, a sender cannot see TREADY in the
cycle in which it shows a beat. The column port and the record port therefore
use credit levels instead of the AXI4-Stream handshake.

* The receiver takes every beat shown with TVALID. A beat is one cycle of
  TVALID, and there is no handshake per beat.
* The receiver drives TREADY from a register, and keeps it high only while it
  has room for at least three more beats after the current edge.
* The sender loads TREADY into a register at every edge, and shows a beat in
  the next cycle only if that register is high in the current cycle. A beat may
  therefore arrive up to two cycles after TREADY has fallen.
* TREADY is low while the receiver is in reset.

On the record port the top's merge is the receiver, with an 8-beat FIFO for
each partition. In the example below the downstream has stopped, so the FIFO
does not drain, and it has five free entries in cycle 0. The partition shows
beats A to E. TREADY falls in cycle 3, when two entries are left, and beats D
and E still arrive and fill the FIFO exactly.

===== ==================== ===================== ============== ================= ============
Cycle ``rec_tready`` (top) Copy in the partition ``rec_tvalid`` Beat taken by top Free entries
===== ==================== ===================== ============== ================= ============
0     1                    1                     A                                5
1     1                    1                     B              A                 4
2     1                    1                     C              B                 3
3     0                    1                     D              C                 2
4     0                    0                     E              D                 1
5     0                    0                     0              E                 0
6     0                    0                     0                                0
===== ==================== ===================== ============== ================= ============

On the column port the partition is the receiver. It writes every beat straight
into a bank or discards it, so it never needs to stop inside a record, and
``col_tready`` is high whenever the partition is out of reset. The top starts a
record to a partition only while it sees ``col_free`` high, and it may leave
gaps between the beats of a record.

``col_free`` is a register. It is 1 while a bank is neither full nor being
filled, or while the partition is disabled. It falls on the second ``clk`` edge
after the partition's pin flop takes the first beat of a record that takes the
last free bank, far sooner than the 160 beats of the record, so the top never
starts a second record on a stale 1. The top copies ``col_free`` through two
registers onto ``s_col_free``. For a record that does not wait at the head of
the column stream, ``s_col_free`` falls 6 ``clk`` cycles after the record's
first beat is taken on ``s_col`` for partitions 0 and 3, 7 for partitions 1
and 4, and 8 for partitions 2 and 5, one distribution stage further east each.
These counts hold for release 1.2 and for the speed grade.


Configuration port
==================

The top reaches a partition's angle table and registers over the configuration
port, one request at a time.

* The top shows ``cfg_valid`` for exactly one cycle per request, with
  ``cfg_write``, ``cfg_addr`` and ``cfg_wdata``, and only while its registered
  copy of ``cfg_ready`` is high and no request is outstanding.
* The partition answers every request, read or write, with exactly one cycle of
  ``cfg_rvalid``, carrying ``cfg_rdata`` (0 for writes and errors) and
  ``cfg_error``. A request is outstanding until the top has taken the answer.
* The latency varies. It is at least two cycles, one pin flop each way, and an
  angle-table access also waits while the resampler reads the table.

In this read of ``STATUS`` the partition answers as early as it can. The top
registers each answer once under the partition's column before it takes it,
so it may show its next request from cycle 4.

===== ============= ============ ============== ============= =============
Cycle ``cfg_valid`` ``cfg_addr`` ``cfg_rvalid`` ``cfg_rdata`` ``cfg_error``
===== ============= ============ ============== ============= =============
0     1             0x101        0              0             0
1     0                          0              0             0
2     0                          1              ``STATUS``    0
3     0                          0              0             0
===== ============= ============ ============== ============= =============


APB
===

The APB port is an APB3 slave on ``pclk`` with wait states. Each access crosses
into the core domain through a four-phase request and acknowledge, so it takes
several ``pclk`` cycles. The access ends with PREADY, and PSLVERR with PRDATA 0
if it was refused. An access that ends with PSLVERR has no effect, except where
a reset cuts it (see Where requests meet).

The 16 KB window is divided as follows. Within a partition window the word
address is ``paddr[10:2]``, which the top passes on as ``cfg_addr``.

================ ====================================================
Byte address     Contents
================ ====================================================
0x800 N + 0x000  Partition N angle table, words 0x000 to 0x0FF (N = 0 to 5)
0x800 N + 0x400  Partition N registers, words 0x100 to 0x1FF
0x3000 to 0x301C Engine registers
0x3020 to 0x3FFF None
================ ====================================================

An access ends with PSLVERR when:

* ``paddr[1:0]`` is not 0, or the address is 0x3020 or above,
* the partition answers with ``cfg_error``,
* it writes a read-only engine register,
* the core is in reset,
* BIST is running or a start is being checked, and the access is a write of a
  partition's ``CTRL`` or any angle-table access.

Partition registers
-------------------

The byte offset in the partition window is four times the word address.
Counters are 32 bits, wrap, and are cleared only by reset.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 8 14 40

   * - Word
     - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000-0x0FF
     - 0x000
     - ``ANGLE[e]``
     - RW
     - not reset
     - Word 2e low (x0 [15:0], y0 [31:16]), word 2e+1 high (dx [15:0],
       dy [31:16]). A high-word write commits the entry.
   * - 0x100
     - 0x400
     - ``CTRL``
     - RW
     - 0x0000_0000
     - [0] ENABLE
   * - 0x101
     - 0x404
     - ``STATUS``
     - RO
     - 0x0000_0001
     - [0] DRAINED, [1] ENABLED, [3:2] BANK_FULL, [4] RECEIVING, [5] MAC_BUSY,
       [6] RESAMPLER_BUSY, [8] MBIST_RUNNING, [9] MBIST_DONE, [10] MBIST_FAIL
   * - 0x102
     - 0x408
     - ``COLUMNS``
     - RO
     - 0
     - Columns stored
   * - 0x103
     - 0x40C
     - ``RECORDS``
     - RO
     - 0
     - Cell records sent
   * - 0x104
     - 0x410
     - ``LENGTH_ERRORS``
     - RO
     - 0
     - Records discarded for a bad length
   * - 0x105
     - 0x414
     - ``DISCARDS``
     - RO
     - 0
     - Whole records discarded while disabled
   * - 0x106
     - 0x418
     - ``OVERFLOWS``
     - RO
     - 0
     - Records that found no free bank, discarded
   * - 0x107
     - 0x41C
     - ``ID``
     - RO
     - 0x4245_5650
     - Partition identifier

Unused bits read 0 and ignore writes. Any other word, a write to a read-only
register, and while BIST runs any angle-table access or ``CTRL`` write, are
answered with ``cfg_error`` and have no effect.

ENABLED is the effective enable, ``CTRL.ENABLE`` while BIST is not running.
BANK_FULL shows the two banks, bit 2 for bank 0 and bit 3 for bank 1. The
first column stored after a core reset takes bank 0. RECEIVING is high while a record is being stored
into a bank, and not while one is being discarded. DRAINED is high when no
record is being stored, no bank is full, the MAC array is idle, no ray bin is
full, no column tag is queued, the resampler is idle and no record beat is
pending. The BIST bits are cleared by a start.

Engine registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 22 8 14 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x3000
     - ``ID``
     - RO
     - 0x4245_5630
     - Engine identifier
   * - 0x3004
     - ``STATUS``
     - RO
     - 0x0000_003F
     - [5:0] COL_FREE, the value of ``s_col_free``
   * - 0x3008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] BAD_DEST, [1] LENGTH_ERROR
   * - 0x300C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0], one enable for each ``IRQ_STATUS`` bit
   * - 0x3010
     - ``BAD_DEST_COUNT``
     - RO
     - 0
     - Records discarded for TDEST above 5
   * - 0x3014
     - ``LENGTH_ERROR_COUNT``
     - RO
     - 0
     - Routed records with a bad length
   * - 0x3018
     - ``MBIST_CTRL``
     - WO
     - 0
     - [0] START. Reads return 0.
   * - 0x301C
     - ``MBIST_STATUS``
     - RO
     - 0
     - [0] RUNNING, [1] DONE, [2] FAIL, [3] REFUSED, [13:8] FAIL of each
       partition

Unused bits read 0 and ignore writes, so a write to ``MBIST_CTRL`` with
START 0 has no effect whatever its other bits hold. ``STATUS`` reads 0x3F
after a core reset, since every partition is then disabled.
``BAD_DEST_COUNT`` and ``LENGTH_ERROR_COUNT`` are 32 bits and wrap. The first
distribution stage counts a record with TDEST above 5 only as a bad
destination, and sets the matching ``IRQ_STATUS`` bit with each count.
``irq`` is registered, and is high while some ``IRQ_STATUS`` bit and its
``IRQ_ENABLE`` bit are both set.

A write of 1 to ``MBIST_CTRL.START`` starts BIST on all six partitions, and a
write of 0 has no effect. The start is refused with PSLVERR unless BIST is idle
and every partition reads ENABLE 0 and DRAINED 1. RUNNING is high from the
accepted start until every partition reports done. DONE and FAIL then show the
result, and an accepted start clears them. REFUSED shows whether the last start
from either port was refused. For example, an APB start that arrives while a
TAP start is being checked is refused, and REFUSED stays 1 when that check
passes and BIST runs (``MBIST_STATUS`` reads 0x9 during the run and 0xA
after it).


Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0b0001 and resets to IDCODE. It is not on the scan chains, and TDO changes on
the falling edge of ``tck``.

========= ========= ====== =====================================
Code      Name      Length Data register
========= ========= ====== =====================================
0x1       IDCODE    32     0x1BE7_0001
0x8       MBIST     16     BIST start and status
0xF       BYPASS    1      Bypass
any other BYPASS    1      Bypass
========= ========= ====== =====================================

======= ======= ===============================================
Bits    Access  MBIST data register
======= ======= ===============================================
0       RW      START level, captured and updated
1       capture RUNNING
2       capture DONE
3       capture FAIL
4       capture REFUSED
10:5    capture FAIL of each partition
15:11   capture 0
======= ======= ===============================================

Update-DR loads bit 0 into the START level and ignores the other bits. START
changes on the rising ``tck`` edge that leaves Update-DR, half a cycle after the
falling edge at which IEEE 1149.1 updates a data register's parallel output,
so a start reaches the core half a ``tck`` cycle later than that edge. The core
starts BIST on a rising edge of START, seen through a synchronizer, and
applies the same check as for an APB start. To start again the TAP writes 0 and
then 1. Test-Logic-Reset drops START however it is reached, by ``trst_n`` or
by five ``tck`` edges with TMS high.

The status bits cross into ``tck`` through two-flop synchronizers, and the
TAP takes the ten-bit word into the register that Capture-DR reads only when
two successive ``tck`` samples agree. A capture therefore shows the status as
it stood at one time, and lags the core by up to four ``tck`` cycles, or five
where a synchronizer takes the change an edge late. A
capture that shows DONE 1, or RUNNING 0 after a run, also shows that run's
FAIL and partition FAIL bits. This holds because every path into the
synchronizers is bounded to one ``clk`` period, far below a ``tck`` period, so
the ten synchronizers take one change of the word on the same ``tck`` edge or
one edge apart, and a word mixed from before and after the change never
stands for two samples.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Outcome
   * - An angle-table write and the column that reads the entry
     - The resampler reads a column's entry once, after the write that
       completes the column's bin 0 and before it takes bin 0. A high-word
       write that has ended (PREADY) before the column's first beat is taken
       on ``s_col`` is used for that column. One that starts after the
       column's last record has left is not. In between, the column uses the
       old or the new entry, never a mix of the two.
   * - A configuration access and the resampler's read of the angle table
     - The resampler's read wins the macro, and the access waits a cycle or
       two.
   * - Low and high words of different entries
     - A high-word write commits the low word last written to that partition,
       whatever its entry, so software writes an entry's low word just before
       its high word. Only a core reset clears the held low word, and BIST
       leaves it as it was. A read of a low word returns the committed entry,
       not the held word.
   * - APB while BIST runs
     - From the cycle in which a start is taken for its check until it is
       refused or every partition reports done, a partition ``CTRL`` write and
       any angle-table access end with PSLVERR and have no effect. A second
       start in that time is refused and sets REFUSED. Other reads, and writes
       of engine registers, are served. Each partition keeps its
       ``CTRL.ENABLE`` in effect until a start is accepted, so a refused start
       loses no records. From the accepted start's ``mbist_start`` pulse until
       it reports done, a partition holds itself disabled, and discards and
       counts any records that arrive.
   * - APB and TAP starts together
     - Starts are checked one at a time. A start that arrives while another is
       being checked or BIST runs is refused. An APB start and a TAP start that
       reach the controller in the same cycle are one start, accepted or
       refused together.
   * - A configuration access during the start check
     - The check reads each partition's ``STATUS`` over its configuration port
       after any access already on that port has been answered. A ``CTRL``
       write answered before the check is seen by it, and one that arrives
       during the check ends with PSLVERR.
   * - A ``CTRL.ENABLE`` write and a record's first beat
     - The partition decides each record with the enable in effect in the cycle
       in which it captures beat 0. A record that has started is finished the
       way it started.
   * - A disabled partition and its records
     - It accepts, discards and counts (``DISCARDS``) whole records without
       needing a free bank, and ``col_free`` reads 1, so it never blocks the
       stream. A record of the wrong length counts as a length error instead.
       Columns already stored are computed and their records sent, so the
       partition drains.
   * - Enabling a partition that has not drained
     - ``col_free`` falls from 1 to 0 a few cycles after the write if both
       banks are occupied. A record that the top started in those cycles finds
       no bank, and is discarded and counted in ``OVERFLOWS``. Software
       therefore enables a partition only while it reads DRAINED, or while its
       camera sends no columns.
   * - Two columns for one partition
     - The second is stored in the other bank while the first is computed, and
       the records leave in column order. A third waits at the head of the
       column stream until a bank is released, and every camera waits behind
       it. Nothing is lost.
   * - Camera rotation and ``s_col_free``
     - The source sends columns in camera rotation with at most two
       outstanding for any camera. It sends a column for camera N only while
       ``s_col_free[N]`` is 1, sampled after the last beat of the previous
       column of N has been taken. A source that breaks the rule loses no data
       but holds the other cameras back.
   * - The merge order between partitions
     - Records are never interleaved. Each partition's records leave in bin
       order and column order. The order between partitions is free, and with
       all six busy each gets one sixth of the records over time, so a
       testbench compares the output camera by camera.
   * - A write of ``IRQ_STATUS`` and a new event of the same bit
     - The event wins and the bit stays set.
   * - A counter read and a counter increment
     - The read returns the value before or after the increment.
   * - ``rst_n`` during an APB access
     - The APB side sees the core reset and ends the access with PSLVERR and
       PRDATA 0. A write that the core had already performed is lost with the
       reset, except that an angle-table write may already be in the macro,
       which is not reset.
   * - An APB access just after ``rst_n``
     - An access first sampled with PENABLE high within a window after
       ``rst_n`` rises can still end with PSLVERR, and a later one is served.
       With ``rst_n`` low for a time L, the window ends by the later of
       6 ``clk`` + 6 ``pclk`` cycles - L and 6 ``clk`` + 3 ``pclk`` cycles after
       the rise (8 ``clk`` cycles in place of 6 in the second term for the
       speed grade), where 4 ``clk`` cycles fit in one ``pclk`` cycle, and
       4 ``clk`` cycles later where they do not. At the specification's clocks
       and the shortest ``rst_n`` that is 52.6 ns (5.3 ``pclk`` cycles) for
       release 1.2 and 53.3 ns for the speed grade. Where ``presetn`` is low at
       any time from the rise of ``rst_n`` to the end of the window, the window
       ends 4 ``clk`` + 3 ``pclk`` cycles after the rise of ``presetn`` if
       that is later. The specification's Resets section gives the
       derivation.
   * - Power-on
     - Both resets are asserted from power-on and may be released in either
       order. ``clk`` runs from power-on and ``pclk`` may start later. The core
       side takes no APB request until it has seen ``presetn`` high.
   * - ``presetn`` during an APB access
     - The access is abandoned without PREADY once ``presetn`` has passed the
       APB side's synchronizer (2 or 3 ``pclk`` edges, in which the APB side can
       still raise PREADY). If the core side had taken it,
       it completes it, so a write may take effect. After ``presetn`` rises the
       APB side and the core side first agree through a flush that the core is
       idle, about 3 ``pclk`` cycles at the specification's clocks, and the
       first access waits in wait states until then. It is served with its own
       answer at any ratio of ``clk`` to ``pclk``.
   * - ``rst_n`` while the TAP holds START high
     - BIST does not start when the core leaves reset. A new rising edge of
       START is needed.
   * - ``rst_n`` while BIST runs
     - BIST is abandoned and its status reads 0. The macros it has reached hold
       no valid data. BIST tests the twelve 64x256 macros before the angle
       table, so a reset during that first pass leaves the angle tables as they
       were. After a reset in the second pass the tables must be reloaded.
   * - ``trst_n`` while START is high or BIST runs
     - START falls, a running BIST goes on, and no BIST is started.
   * - ``rst_n`` during a stream transfer
     - ``s_col_tready`` and ``m_rec_tvalid`` fall on a ``clk`` edge, no later
       than the fifth edge at which ``rst_n`` is low, and before the logic
       behind them is reset. Beats already taken and records in flight
       are lost, and a record on ``m_rec`` can end without TLAST. The rest of a
       column that the source sends after the reset is discarded as a length
       error.
