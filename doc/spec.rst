=================================
BEV pooling engine specification
=================================

The engine turns image columns from six surround cameras into bird's-eye-view
(BEV) cell records. It is built in ASAP7. Release 1.x runs at 1.35 GHz
(740.7 ps) at the slow corner (SS, 0.63 V, 100 C), and the sections up to
Power describe it. Release 2.0 is its speed grade at 1.5 GHz, and section Speed
grade at 1.5 GHz gives what changes. Each camera has its own partition
(``bev_partition``, placed six times as ``u_part0`` to ``u_part5``, with
``u_partN`` serving camera N). The top level (``bev_pool``) distributes column
records to the partitions, merges their cell records onto one output stream and
holds the APB register file, the memory BIST controller and the JTAG test
access port.

A partition stores a column in its column buffer, multiplies each row's depth
probabilities with that row's features in a MAC array of LANES lanes, and
writes the resulting polar ray into its ray buffer. A resampler then steps the
ray across a 128 x 128 grid in the direction that the angle table gives for the
column, and sends one cell record for each run of bins that lands in one cell.
The ports, registers and the rules at every interface are given in *BEV
pooling engine interface*.


Data formats
============

Column records
--------------

A column record is 160 beats of 256 bits on AXI4-Stream. TDEST (3 bits) names
the camera and TUSER (7 bits) the image column. Both are sampled on beat 0, and
TLAST marks beat 159. A record arrives whole and is never interleaved with
another.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Beats
     - Content
   * - 0 to 63
     - Depth beat b holds the UINT8 probability of bin b for rows 0 to 31, row r
       in byte r (bits 8r+7 to 8r).
   * - 64 to 159
     - Feature beat 64 + 3r + g holds the INT8 channels 32g to 32g+31 of row r,
       channel 32g+i in byte i.

For every bin b and channel c the partition computes

   ray[b][c] = sum over r = 0..31 of depth[b][r] x feature[r][c]

in a 24-bit signed accumulator. It cannot overflow, since
32 x 255 x 128 = 1,044,480 < 2\ :sup:`23`. A finished bin is rounded to 16 bits
as (acc + 128) >>> 8, an arithmetic shift that rounds halves upwards. The
result lies between -4,080 and 4,048, so the low 16 bits always hold it.

Angle table entries
-------------------

The angle table has one 64-bit entry for each of the 128 image columns. All
four fields are signed Q8.8 numbers in grid cells.

========= ======= ==========================================
Bits      Field   Meaning
========= ======= ==========================================
15:0      x0      x position of bin 0
31:16     y0      y position of bin 0
47:32     dx      x step from one bin to the next
63:48     dy      y step from one bin to the next
========= ======= ==========================================

Bin b lies at (x0 + b dx, y0 + b dy). The products and sums are exact (23 bits
signed). The bin is on the grid when both coordinates lie in [0, 128), and it
then falls in cell (floor x, floor y) with index 128 floor(y) + floor(x).

Cell records
------------

The resampler walks the bins in order. Bins off the grid are dropped.
Consecutive on-grid bins with the same index are summed channel by channel with
16-bit signed saturation. A run ends at a new index, at an off-grid bin or after
bin 63, and each run gives one cell record of 6 beats:

* beat k carries channels 16k to 16k+15, channel 16k+i in bits 16i+15 to 16i,
* TUSER (14 bits) holds the cell index on every beat and TID (3 bits) the
  camera,
* TLAST marks beat 5.

A partition sends its records in bin order and its columns in the order in
which they arrived. The order between partitions is free.

Example
-------

Camera 2 sends image column 17 with TDEST = 2 and TUSER = 17. Its depth is
zero except in bin 10, where every row has probability 255, and every feature is
1. Bin 10 accumulates 32 x 255 = 8,160 in every channel and rounds to
(8,160 + 128) >>> 8 = 32. All other bins are 0.

Entry 17 of partition 2's angle table holds x0 = 64.0, y0 = 10.5, dx = 0.5 and
dy = 0 (0x4000, 0x0A80, 0x0080 and 0x0000). Software writes the low word
0x0A80_4000 to byte address 0x1088 and then the high word 0x0000_0080 to
0x108C (partition 2's window starts at 0x1000, and entry e takes words 2e and
2e+1).

Bin b lies at x = 64 + b/2, y = 10.5, so bins 2k and 2k+1 share cell
(64 + k, 10). The column gives 32 records with TID = 2 and TUSER = 1,344 + k for
k = 0 to 31. The record for k = 5 (bins 10 and 11, cell index 1,349) carries 32
in all 96 channels, so every 16-bit field of its six beats is 0x0020. The
other 31 records carry zeros. With x0 = 100.0 and dx = 1.0 instead, bins 0 to
27 give 28 records of one bin each, and bins 28 to 63 fall off the grid.


Partition
=========

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``bev_col_in``
     - Takes column beats from the pins, checks the record length and writes
       the free bank of the column buffer.
   * - ``bev_col_buffer``
     - Six 64x256 macros in two banks of three (depth, features A, features B).
   * - ``bev_mac_array``
     - Sequences the loop, broadcasts the depth byte and accumulates in LANES
       lanes.
   * - ``bev_ray_writer``
     - Rounds finished bins and writes them to the ray buffer.
   * - ``bev_ray_buffer``
     - Six 64x256 macros, one bin per address, with the slot flags and the
       column tag queue.
   * - ``bev_resampler``
     - Reads one bin (1,536 bits) a cycle, steps the cell position, merges runs
       in 96 saturating adders and serializes records.
   * - ``bev_angle_table``
     - One 128x64 macro, written through the configuration port and read once
       a column.
   * - ``bev_part_regs``
     - Configuration port, control, status and counters.
   * - ``bev_part_mbist``
     - March C- engine for the 13 macros, started by the top.

Loop order and column time
--------------------------

LANES is the sizing parameter. The plan allowed 16, 32 or 48, and trial
synthesis set it to 48 (see the run record of the first synthesis), so a bin
takes two slices. The datapath is written for all three values. The channels of a bin are covered in
SLICES = 96 / LANES slices, and slice s covers channels c0 = s x LANES to
c0 + LANES - 1. The loop order is bin (0 to 63), slice, row (0 to 31). In each
cycle lane i adds depth[b][r] x feature[r][c0 + i] to its accumulator, and
after row 31 the slice's LANES sums go to the rounding stage. Each lane's
accumulate is a single-cycle loop.

A column therefore takes 64 x SLICES x 32 = 196,608 / LANES cycles: 12,288 at 16
lanes, 6,144 at 32 and 4,096 at 48. At 1.35 GHz, 4,096 cycles is 3.03 us. In
steady state a partition finishes a column every 196,608 / LANES cycles with no
bubble between columns, provided the next bank is full and the ray slots are
free. The workload run measures this as the slowest partition's cycles per
column times LANES, which must not exceed 196,608.

The shared streams have room to spare. Six cameras bring 6 x 160 = 960 column
beats per 4,096 cycles (23% of the input stream). At most 64 records of 6 beats
leave per column, so the output carries at most 6 x 384 = 2,304 beats per 4,096
cycles (56%).

Column buffer
-------------

The column buffer has two banks (b = 0, 1) of three 64x256 macros
(``u_bank{b}_depth``, ``u_bank{b}_feat_a`` and ``u_bank{b}_feat_b``, macro index
0, 1 and 2). Feature word f = 3r + g is beat 64 + f, and holds row r and
channel group g.

.. list-table::
   :header-rows: 1
   :widths: 25 20 55

   * - Macro
     - Address
     - Content
   * - depth
     - b = 0 to 63
     - depth beat b (bin b)
   * - features A
     - r = 0 to 31
     - row r, channels 0 to 31 (g = 0)
   * - features A
     - 32 + r
     - row r, channels 64 to 95 (g = 2)
   * - features B
     - r = 0 to 31
     - row r, channels 32 to 63 (g = 1), with addresses 32 to 63 unused

With this split a slice of one row reads at most one word from each feature
macro in a cycle. At 32 lanes slice s is group s. At 16 lanes a slice is half a
word. At 48 lanes slice 0 reads A at r and B at r, and slice 1 reads B at r and A
at 32 + r. The depth word of a bin is read once and held, and one byte of it
(row r) is broadcast to every lane each cycle.

``bev_col_in`` writes a column into bank ``wr_ptr``, which advances only on a
stored column, and then marks the bank full with the column's TUSER. The MAC
array reads the banks alternately and releases a bank after its last read of
it. A bank is either filling or full, so no macro is read and written in one
cycle.

Ray buffer
----------

Macro m (0 to 5) holds channels 16m to 16m+15 of every bin, channel 16m+i in
bits 16i+15 to 16i, with bin b at address b. Macros 2g and 2g+1 form pair g and
hold channel group g. A write covers the LANES / 16 macros of one slice (two at
32 lanes), and a read covers all six and returns 1,536 bits, channel c in bits
16c+15 to 16c.

Every bin address is a slot. The write that completes bin b sets its full flag,
and the grant of the resampler's read of bin b clears it. The MAC array starts
the first slice of bin b only when the slot of bin b is free, so bin b of
column n+1 is written only after the resampler has read bin b of column n. A
write always wins the macros, and a resampler read that meets it waits a cycle.
The write that completes bin 0 of a column also pushes the column's TUSER into
a two-entry tag queue, which the resampler pops after it has taken bin 63.

Angle table
-----------

The 128x64 macro holds entry e at address e. It is written as two 32-bit words
through the configuration port. The low word (word 2e) goes into a holding
register, and a write of the high word (word 2e+1) writes the high word and the
held low word to entry e in one macro write. An entry therefore never holds
half of an update. The resampler reads the entry of a column once, before it
takes the column's bin 0, and its read always wins the macro's single port. A
configuration access waits for it.

Pipeline
--------

Every partition pin is captured by a flop near the pin, and every output comes
straight from a flop. Macro read data is registered once below the macro row,
so it is valid two cycles after the request cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Register stages in order
   * - MAC
     - Read request, macro read, read register below the column buffer row,
       broadcast registers at the lane groups (one or more for the depth byte),
       product (16 bits signed), accumulator (24 bits), rounding, ray write
       register above the ray buffer row.
   * - Resampler
     - Ray read, read register below the ray buffer row (1,536 bits), merge
       adders and run accumulator, record shift register, record pins.

There is no back-pressure inside the MAC pipeline. A finished slice is always
taken, because the slot was checked before the slice started.


Top
===

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Function
   * - ``bev_col_dist``
     - Input skid buffer and three distribution stages along the south strip,
       one under each partition column.
   * - ``bev_rec_merge``
     - Three merge stages that join each column's two partitions to the stream
       from the west, record by record.
   * - ``bev_apb_bridge``
     - APB3 slave on ``pclk`` with a four-phase request and acknowledge into the
       core domain.
   * - ``bev_regs``
     - Engine registers, and partition accesses over the configuration ports.
   * - ``bev_mbist_ctrl``
     - Starts the partitions' BIST engines and gathers done and fail.
   * - ``bev_tap``
     - IEEE 1149.1 TAP with IDCODE, BYPASS and MBIST.
   * - ``bev_reset_ctrl``
     - Reset synchronizers and the reset pipeline to each partition.
   * - ``bev_clock_mux``
     - Selects the core clock or the group's shift clock, once for each stagger
       group and once for the APB side.

Partition column k (k = 0, 1, 2, from west to east) holds ``u_partk`` in the
south row and ``u_part(k+3)`` in the north row.

Distribution
------------

Column beats enter a skid buffer at the west end of the strip and pass a chain
of three distribution stages. The first stage samples TDEST and TUSER on beat 0
and routes every beat up to TLAST with them. Stage k hands a record to
partition k or k+3, or passes it east. A record with TDEST above 5 is discarded
up to its TLAST in the first stage and counted. The first stage also checks the
length of every record that it routes and counts length errors, and the
partition discards such a record.

A stage starts a record to partition N only while it sees ``col_free[N]`` high.
The record at the head of the chain waits otherwise, and the whole stream waits
with it. This is why the source sends columns in camera rotation and uses
``s_col_free``, the top's registered copy of the six ``col_free`` flags (see
*BEV pooling engine interface*, Where requests meet). A partition that is
disabled reads ``col_free`` = 1 and discards whole records, so a disabled camera
never blocks the stream.

Merge
-----

Each merge stage keeps an 8-beat FIFO for each of its two partitions and picks
whole records from its two partitions and from the stream arriving from the
west. To give each partition one sixth of the output when all six are busy, the
stages weight their inputs by the number of partitions behind them: 1 : 1 in
stage 0, 2 : 1 : 1 (west, south, north) in stage 1 and 4 : 1 : 1 in stage 2. An
input with no record ready is skipped. Records are never interleaved, and the
order between partitions is otherwise free.

A FIFO entry is a clock-gated register. The entry at the write pointer loads
in every cycle unless the FIFO is full, and the pointer moves on when a beat
arrives, so the gate's enable comes from registers alone. ``rec_tvalid`` of
the upper row crosses the lower partition and arrives too late for a gate,
whose clock comes before that of its flops.

The last stage hands its beats to a register slice beside the east pins: an
output register and a skid register, with a registered ready towards the
stage. ``m_rec_tready`` loads only the slice's registers, and the output
register loads through a multiplexer rather than a clock gate, since
``m_rec_tready`` arrives 400 ps into the cycle. The slice adds one cycle of
latency and keeps one beat a cycle.


Floorplan
=========

Partition
---------

The column buffer is a row of three macro pairs along the north edge, and the
ray buffer a second row of three pairs across the middle. In a pair the left
macro is placed MY and the right one R0, so both pin edges face the channel
between them. Each pair holds one role: depth, features A and features B in the
column buffer (the two banks' macros of a role side by side), and channel groups
0, 1 and 2 in the ray buffer. Read registers sit in the band below each row,
next to the read pins on the lowest 12.3 um of the macro edge, and write
registers in the band above. The MAC lanes fill the band between the two rows.
The merge adders sit in the band below the ray buffer, each group's adders under
its pair, and the record shift register runs east to the record pins. The
angle table and the column input sit beside the pins, which are all on the
south edge with the column pins west of the record pins.

The outline follows from the macro rows and the cell area.

* A 64x256 macro is 33.25 x 46.8 um = 1,556.1 um\ :sup:`2`, and the 128x64
  macro 16.72 x 21.6 um = 361.2 um\ :sup:`2`. Twelve plus one give
  19,034 um\ :sup:`2` of macros.
* A pair is 33.25 + 16 + 33.25 = 82.5 um wide. The 16 um channel holds rows of
  14 um, which get taps, and a 1 um halo on each macro. A row of three pairs is
  247.5 um, and 2.25 um on each side makes the partition 252 um wide.
* At 50,000 cells and a mean of about 0.21 um\ :sup:`2` a cell (a scan flop is
  0.36 um\ :sup:`2`, a two-input gate 0.06 to 0.13 um\ :sup:`2`), the cells take
  about 10,600 um\ :sup:`2` with taps (estimate).
* Utilization counts cell area (with taps, without fill) plus macro area over
  core area. At 66% the core is (10,600 + 19,034) / 0.66 = 44,900
  um\ :sup:`2`, and 44,900 / 252 = 178 um high.

The outline is about 252 x 178 um, and trial synthesis sets its height. Every
1,000 cells more adds about 1.3 um.

The pair channel holds only hold buffers and BIST muxes. Every M4 track along
the lowest 12.3 um of a macro edge is a read pin (256 at 48 nm pitch), so a
pair's 512 read bits leave the channel downwards. Its 14 um of rows have 388 M3
and 291 M5 tracks, 679 in all before straps, so the read bits take three
quarters of them.
The write pins sit higher on the edge (19.5 to 31.8 um) and leave upwards on
the same tracks.

The partition has 641 pins: 266 column, 273 record, 78 configuration,
``col_free``, 3 BIST, 18 scan, ``clk`` and ``rst_n``. On M5 at 48 nm pitch the
252 um south edge has 5,250 tracks, so one pin every fourth track takes 123 um.

Top
---

The partitions sit in two rows of three, all in R0, with 10 um between them and
around them. A strip 30 um high along the south edge holds the top logic: the
distribution at the west end, a merge stage under each partition column, and
the APB bridge, registers, BIST controller, TAP and reset control in the
middle.

* Width: 4 x 10 + 3 x 252 = 796 um.
* Height: 30 + 3 x 10 + 2 x 178 = 416 um.

With a little margin at the edges the top is about 800 x 420 um, and the
partitions' lower left corners lie near x = 10, 272 and 534 um and y = 40 and
228 um. The routed partition came out 163 um high rather than 178, and the
strip was raised to 45 um once placement showed 1,126 tracks of overflow in a
30 um strip (run bev_pool-place-16), so the top's layout is 796.6 x 399.1 um.

The column pins (275) are on the west edge and the record pins (276) on the east
edge, both at strip height. On M4 a 30 um edge has 625 tracks, so one pin every
second track takes 26 um. APB, JTAG, scan, ``clk`` and ``rst_n`` (130 pins) are on
the south edge. Partition pins face south. Signals to the north row run on M7
over the south row, about 640 a partition against 3,900 M7 tracks across it,
and drop to the partition pins in the middle channel.

The strip has about 23,900 um\ :sup:`2`. The merge FIFOs alone hold
6 x 8 x 271 = 13,000 bits, so the top will likely count more than the 25,000
cells first estimated. Even at its 50,000-cell limit it needs about
10,500 um\ :sup:`2`, 44% of the strip (estimate).


Clocks and timing
=================

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 45

   * - Clock
     - Period
     - Mode
     - Domain
   * - ``clk``
     - 740.7 ps
     - func
     - Partitions, distribution, merge, registers, BIST
   * - ``pclk``
     - 10 ns
     - func
     - APB side of the bridge, asynchronous to ``clk``
   * - ``tck``
     - 20 ns
     - func
     - TAP, asynchronous to both
   * - ``shift_clk0`` to ``shift_clk2``
     - 5 ns
     - shift
     - Stagger groups 0, 1 and 2

Every clock has 25 ps setup and 8 ps hold uncertainty and 5% OCV. Setup is
checked at SS and hold also at FF. In the partition's constraints the clock on
port ``clk`` is ``clk`` in func and ``shift_clk`` in shift. Crossings between
``pclk``, ``tck`` and ``clk`` go through ``bev_sync`` or the bridge's four-phase
handshake and are bounded by set_max_delay.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 35 25 40

   * - Ports
     - Input and output delay
     - Left for the engine
   * - Column stream (``s_col_*``)
     - 300 ps
     - 440.7 ps
   * - Record stream (``m_rec_*``)
     - 400 ps
     - 340.7 ps
   * - APB (``p*``) and ``irq``
     - 5 ns of 10 ns
     - 5 ns
   * - Partition pins
     - 444.4 ps (60% of 740.7 ps)
     - 296.3 ps inside the partition

The partition gives the top 60% of the period on each side of its boundary. A
path from a top register to a partition's pin flop has 444.4 ps in the top and
296.3 ps inside the partition, and the reverse path is split the same way. Each
level also takes its own 25 ps uncertainty on its side. ``irq`` comes from a
``clk`` register and is a level, so the receiver synchronizes it.

Clock latency at the partition boundary
---------------------------------------

Both levels count their budgets from the mean clock arrival at their own
registers. If the top balanced its tree to the partition ``clk`` pins, the
partition registers would be clocked later than the top's by the partition's
own insertion delay, which would come off the top's 444 ps. The top's tree
therefore clocks each partition's ``clk`` pin early by the insertion delay that
the partition's timing view gives, at each corner and in both modes. The
partition registers then line up with the top's, and the flat timing of the
whole engine shows it. The top's own register latency must be at least the
partition's insertion delay plus the delay from the clock root to the farthest
partition pin.

Each stagger group has a spine from its clock mux: a BUFx24 root beside the
muxes at the middle column, pairs of INVx13 repeaters at most 150 um apart
along the free rows under the lower row, a buffer at the lower partition's
pin, and a riser over the lower partition on M7 to a buffer in the channel
between the rows for the upper pin. No cell can stand over a partition or in
the vertical channels, which have no rows, so the riser is the one long
unbuffered run. The budget at SS follows:

=====================================  ===========
Item                                   SS (ps)
=====================================  ===========
Partition insertion (its view)         240.0
Pin slew of about 35 ps, extra         10
Slowest partition pin (upper row)      about 260
Top's registers, extracted             about 503
=====================================  ===========

The top's own tree, with BUFx24 at the root, reaches its registers in about
490 ps, so the pins and the tree set the depth together. The 5% derates on
about 500 ps cost a port path about 50 ps of its period.

The tree step balances on global routes, which read the top's tree and the
spines differently from the extraction that sign-off uses. On the layout
signed off first (bev_pool-final-23) the top's registers came in at 488.5 ps,
47 ps earlier than the global routes had them, and the partitions' registers
39 to 62 ps after the top's. The routed ECO's first step therefore measures
the balance on the extracted wires and moves delay pairs at the partition
pins, at the root of the top's tree and after pclk's mux until each
partition's registers stand 8 ps behind the top's (run record
bev_pool-clock-balance-1).

The shift arrival spread is the partitions' latest falling edge, about 105 ps
behind their mean at SS with the derates, over the top's earliest rising edge,
about 51 ps before its mean, so it is least when the partitions stand a
little behind the top. Before the balance step it read 217.3 ps at SS (run
edge-offsets-6); after it, 171.4 ps (run edge-offsets-11, on
bev_pool-final-30), against the 0.2 ns that the 1.417 ns between groups
leaves.


Resets
======

``rst_n`` resets the core: every ``clk`` register at the top and in the
partitions. It is asserted and released through a two-flop ``bev_sync`` on
``clk`` and then a reset pipeline, and the partitions' ``rst_n`` pins are
driven from the pipeline so that the partition logic (behind its pin flop) and
the top's port logic leave reset on the same edge. The port handshake outputs
(``s_col_tready`` and ``m_rec_tvalid``) are registers. They fall on a ``clk``
edge at least one edge before the logic behind them is reset, and rise only
after it has left reset, so the neighbours see them change only on ``clk``
edges. Every ``bev_clock_gate`` enables its clock while its reset is asserted,
so registers behind a gate see the reset too. ``presetn`` resets the APB side
of the bridge and ``trst_n`` the TAP. The core side of the bridge keeps its own
copy of ``presetn``, through a two-flop ``bev_sync`` on ``clk`` without reset,
and takes no APB request while that copy is low.

At power-on every register holds an arbitrary value until its reset has acted.
``clk`` must run from power-on, and ``pclk`` may start later. Both resets must be asserted from
power-on, each until it has lasted its minimum length with its clock running,
and they may be released in either order. Until ``presetn`` has acted, a
request flop on the APB side that powers up high looks like a request, with an
arbitrary address and data. The core side therefore holds ``blocked`` after a
core reset until its copy of ``presetn`` is high, and takes no request while
the copy is low. Release 1.0's bridge lacks the copy, and can carry out such a
request when ``rst_n`` is released first.

No port accepts a transfer while the logic behind it is in reset. While the
core is in reset ``s_col_tready``, ``m_rec_tvalid``, ``s_col_free`` and ``irq``
are low, and at the partition pins ``col_tready``, ``rec_tvalid``,
``col_free``, ``cfg_ready`` and the top's ``rec_tready`` are low. APB accesses
to the core end with PSLVERR.

After a core reset every partition is disabled (``CTRL.ENABLE`` = 0) and its
banks are empty. Software loads the angle tables and then enables the
partitions. Until then each partition discards whole records and counts them.

Minimum lengths
---------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Reset
     - Minimum low time
     - Derivation
   * - ``rst_n``
     - 16 ``clk`` cycles (11.85 ns)
     - The synchronizer takes the falling edge on the second or third ``clk``
       edge, since the first can be missed. The reset pipeline (at most four
       stages) and the partition's pin flop follow, and the handshake outputs
       fall one edge before the logic. A register behind a clock gate needs two
       edges: the gate opens at the first and the register clears at the
       second. That is at most 3 + 4 + 1 + 1 + 2 = 11 edges, so every register
       has cleared before the release enters the synchronizer. The longer need
       is the APB side's, which sees the core reset through a two-flop
       synchronizer on ``pclk``. It is certain to sample it only if the reset
       lasts longer than one ``pclk`` period (10 ns, 13.5 cycles) after the one
       cycle that the ``clk`` synchronizer can lose, which needs 15 cycles. We
       take 16, which leaves 1.1 ns. The core side's copy of ``presetn`` shows a
       ``presetn`` that is low from power-on within three edges, well inside
       that length.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - The two-flop synchronizer on ``pclk`` takes the falling edge on the
       second or third edge, and the APB side's registers clear on the next. In
       that time the synchronizers that bring the acknowledge and the core's
       reset state into ``pclk`` (two flops each, not reset) are refreshed. The
       first edge is missed only when ``presetn`` falls just ahead of it, so the
       registers have cleared at least one ``pclk`` period, less a flop's setup
       time, before ``presetn`` rises. The core side's copy of ``presetn`` rises
       two or three ``clk`` cycles after ``presetn``, by which time the cleared
       request and the raised flush have long crossed the request synchronizer
       (three ``clk`` cycles, 2.2 ns, against 10 ns). A slower ``pclk`` only
       widens that margin.
   * - ``trst_n``
     - 2 ``tck`` cycles (40 ns)
     - The TAP's flops are reset asynchronously. The two-flop synchronizers
       that bring the BIST status into ``tck``, and the two registers that
       take the word once two samples agree, have no reset. With a steady
       status they hold it four edges after ``tck`` starts, and the TAP needs
       four edges from Test-Logic-Reset to its first capture, so every
       register that the TAP can capture holds a defined value by then. Five
       ``tck`` edges with TMS high reach the same TAP state without
       ``trst_n``.

The lengths assume ``pclk`` at 100 MHz. A slower ``pclk`` needs ``rst_n`` held
for one ``pclk`` period plus two ``clk`` cycles.

A reset of one domain alone
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Reset
     - Effect
   * - ``rst_n``
     - The core is reset. Beats taken before ``s_col_tready`` falls are lost
       with the reset, and so are stored columns and records in flight. A
       record on ``m_rec`` can be cut before its TLAST, so the downstream
       accumulator must be reset with the engine or drop a partial record. A
       column that the source resumes after the reset arrives without its
       first beats, is taken as a new record with an early TLAST, and is
       discarded and counted as a length error. The APB side is not reset. It
       ends every access with PSLVERR while it sees the core in reset, and an
       access first sampled with PENABLE high in a window after ``rst_n``
       rises can still end with PSLVERR (below). Where ``presetn`` is low at
       any time in that window, as at a power-on that releases the core
       first, the core side holds ``blocked`` until its copy of ``presetn`` is
       high, and the window then ends up to 4 ``clk`` + 3 ``pclk`` cycles
       after the rise of ``presetn``. The TAP is not reset, and a
       BIST START level that is already high when the core leaves reset does
       not start BIST. A running BIST is abandoned, so the macros hold no valid
       data and the angle tables must be reloaded.
   * - ``presetn``
     - The APB side is reset and an access in progress is abandoned without
       PREADY once ``presetn`` has passed the APB side's synchronizer. In the
       2 or 3 ``pclk`` edges before, the APB side runs on and can still raise
       PREADY. The core side completes what it had taken, so an abandoned write
       may have taken effect. From two or three ``clk`` cycles after
       ``presetn`` falls until as long after it rises, the core side takes no
       new request, so at the specification's clocks a request that it had
       not yet taken is dropped. With a core clock slower than half of
       ``pclk`` it can still be taken after ``presetn`` rises, and the flush
       then waits for it. Release 1.0's bridge takes such a request until the
       APB side's own reset clears it, with the request's own fields.
       ``presetn`` also raises a flush flag, which
       crosses to the core side, and the APB side starts no access until the
       core side has answered that it is idle and the flag has fallen again.
       The first access after ``presetn`` rises therefore waits about 3 ``pclk``
       cycles at the specification's clocks, and longer with a slower core
       clock, and is always served with its own answer. The core and the TAP
       go on undisturbed.
   * - ``trst_n``
     - The TAP goes to Test-Logic-Reset and its instruction to IDCODE, and the
       START level falls. A running BIST goes on, and a TAP reset never starts
       one. The core and the APB side are undisturbed.

After ``rst_n`` rises, the APB side answers with PSLVERR until it sees
``blocked`` fall. We bound that from worst-case edge counts, with every
two-flop synchronizer taking its third edge, for ``rst_n`` low for a time L,
a ``clk`` period T and a ``pclk`` period P:

* The bridge takes the core reset, and raises ``blocked``, by the sixth
  ``clk`` edge after ``rst_n`` falls (three in the synchronizer, two in the
  reset pipeline and the bridge's own).
* ``blocked`` reaches the APB side by the third ``pclk`` edge after that, and
  comes back by the third ``clk`` edge after that one.
* ``blocked`` falls at the next ``clk`` edge, or at the sixth ``clk`` edge
  after ``rst_n`` rises if that is later.
* The APB side's synchronizer takes the fall by the third ``pclk`` edge after
  it. An access first sampled with PENABLE high at that edge or before is
  answered with PSLVERR in the next ``pclk`` cycle.

Where the round trip's ``clk`` part (four edges) fits in one ``pclk`` period,
the last edge with PSLVERR therefore comes at most 6T + 6P - L or 6T + 3P
after ``rst_n`` rises, whichever is later, and 4T later where it does not
fit. At the specification's clocks and the shortest reset (11.85 ns) that is
4.44 + 60 - 11.85 = 52.6 ns, and the transfer ends within 62.6 ns
(6.3 ``pclk`` cycles). A reset of 3P or longer brings it down to 34.4 ns. A
simulation, which takes every synchronizer at its second edge, sees less
(4.3 ``pclk`` cycles in *Design review*, Review of the bridge's power-on fix,
row N4). Where ``presetn`` is low at any time in the window, ``blocked`` falls
only once the core side's copy of ``presetn`` is high, at most 4T after the
rise of ``presetn``, and the window ends up to 3P after that if that is
later.


Scan and stagger groups
=======================

Scan is full, and every clock gate takes ``scan_en`` on its test enable. In
shift mode (``test_mode`` = 1, ``scan_en`` = 1) each clock mux passes its
group's shift clock, including the APB side's, which takes ``shift_clk0``.
``test_mode`` also blocks every macro's chip enable, so shift never writes a
macro and the macros stay idle. The TAP and the reset synchronizers are off the
chains.

The groups follow the partition columns.

======= ============================= ======== ========
Group   Members                       Rising   Falling
======= ============================= ======== ========
0       top, ``u_part0``, ``u_part3`` 0        0.25 ns
1       ``u_part1``, ``u_part4``      1.667 ns 1.917 ns
2       ``u_part2``, ``u_part5``      3.333 ns 3.583 ns
======= ============================= ======== ========

The tester drives each shift clock at 200 MHz as a return-to-zero pulse 0.25 ns
high. Both edges draw current, so every edge of one group must lie at least
1.2 ns from every edge of another at every corner. The pulses leave 1.417 ns
between groups (0.25 to 1.667, 1.917 to 3.333 and 3.583 to 5.0 ns), so the
arrival of both edges, over all registers of all groups and including the
partition trees, may spread by at most 0.2 ns. That keeps 1.217 ns. The
offsets are measured on the routed levels at SS, TT and FF.

Each partition has 8 chains and the top 16 segments. Top chain j (0 to 7) runs
from ``scan_in[j]`` through ``u_part2``, ``u_part1``, ``u_part0`` and top
segment j to ``scan_out[j]``. Chain 8 + j runs through ``u_part5``,
``u_part4``, ``u_part3`` and top segment 8 + j. Every crossing between groups
thus goes from a later group to an earlier one. Data launched by group 2 at
3.333 ns is captured by group 1 at 6.667 ns, so setup keeps 3.333 ns and the
1.667 ns offset adds to hold slack. A crossing from an earlier group to a later
one would need a hold margin larger than the offset, and none is used.

Only shift is a timing mode. Capture pulses reach the groups at the same
offsets, so a pattern set must treat each group as a separate capture clock,
because the top (group 0) launches into ``u_part1`` and ``u_part2`` before they
capture.


Memory BIST
===========

Each partition's ``bev_part_mbist`` runs March C- with solid backgrounds:
up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0). It runs the
twelve 64x256 macros together over addresses 0 to 63, then the angle table
over 0 to 127, and ignores the fail bits of macros outside the current pass.
Each wrapper compares in the cycle after a read, while the macro output holds
the word, and registers its own mismatch bit. At one operation a cycle the run
takes at least 10 x 64 + 10 x 128 = 1,920 cycles (1.4 us).

A start from APB (``MBIST_CTRL``) or from the TAP is refused unless BIST is
idle and every partition reads ``ENABLE`` = 0 and ``DRAINED`` = 1. The top reads
each partition's ``STATUS`` over its configuration port and then pulses
``mbist_start`` to all six. From the cycle in which a start is taken for this
check until the start is refused or every partition reports done, partition
``CTRL`` writes and all angle-table accesses are refused. Each partition keeps
its ``CTRL.ENABLE`` in effect until a start is accepted, so a refused start
loses no records. From the accepted start's ``mbist_start`` pulse until it
reports done, each partition holds itself disabled whatever ``CTRL`` says, and
discards and counts the records that arrive. BIST leaves every macro holding zeros, so software
reloads the angle tables afterwards. The BIST run passes in simulation on the
final netlist.


Power
=====

Supply comes from a bump array at 50 um pitch over the whole block, VDD and VSS
alternating in a checkerboard. The top builds an M9 and M8 mesh over everything.
Each partition has M1 and M2 rails and M5 and M6 straps, with its supply pins on
its M6 straps, and the top joins them from M8 through M7.

The limit is 3% static drop per rail at 1.25 times peak functional power. Static
drop scales with current, so at the workload's own power the limit is
3% / 1.25 = 2.4%. Because the drops of the levels add, it is shared as 1.6% for
the top (bumps to partition pins, and the top's cells) and 0.8% for a partition
(its pins to its cells).

Macro power is taken as 1.5 mW for every 64x256 macro, since each can be read
every cycle, and 0.1 mW for the angle table, which is read once a column. That
is 18.1 mW a partition and 108.6 mW for six. The peak case is the workload run
with all six cameras streaming. The shift case is a run in shift mode with
every flop toggling and every macro idle (0.1 mW each), judged against the same
limits.

Other targets: SLVT cells at most 32% at each level, partition signals on M1 to
M6, top signals on M1 to M7, and supply on M8 and M9.


Power grid
----------

The engine draws about 0.54 W at 0.7 V in the workload, 0.77 A over
797 x 399 um, which is 1.7 W/mm2. Almost all of it (6 x 88.2 mW) is drawn by
the partitions. The IR check loads a hardened block at its supply pins on the
partition's centre line, so each partition column puts 2 x 126 mA into the top's
grid along one vertical line, and the grid is sized for that.

Bumps. With 8 rows over the 399 um height, the outer rows stand 24.5 um from the
south and north edges and the strip has a row of its own. The column count is
odd (15), centred on the die, so one column stands on the middle partitions'
centre line and one 12 um from each outer column's, which is the best any 50 um
array can do for three lines 262.2 um apart. That is 120 bumps, 60 a net. Pads
are 20 um across, 0.4 of the pitch as for the C4 bumps of "Design Space
Exploration of Power Delivery For Advanced Packaging Technologies" (Section II,
Table I), and feed every strap of their net under them over their whole height.

Mesh. M8 and M9 carry only supply, so their straps are the kit's widest (2 um)
at the 1 um spacing that wide metal needs, a VDD and a VSS strap every 6 um. Per
net that is 0.401 x 6 / 2 = 1.2 ohm a square on each layer. Over the partitions
M7 comes in groups of two pairs at about 5 um, 0.544 um straps 0.7 um apart, with
a VDD strap on each centre line and VSS 0.7 um to either side. Over the strip
and the channels one pair every 10 um is left for the signals there.

Budget. The current of a centre line, 0.75 mA/um, splits to the bump columns on
either side, and half of it crosses 12 um of M8 to the nearer one:
0.375 x 1.2 x 12 = 5.4 mV. The M6 pins and M7 add about 2 mV and M9 about 1 mV,
so about 9 mV, 1.3% of 0.7 V, against the top's 1.6%. The floorplan estimate
(``make -f flow.mk ir-estimate-pool``) reads 1.26% VDD and 1.31% VSS. Measured
figures are in the run records.


Speed grade at 1.5 GHz
======================

Release 2.0 is a faster speed grade of the same engine, 1.5 GHz (666.7 ps) at
SS, 0.63 V, 100 C, and a drop-in part for the same SoC slot. The ports, pin
edges and pin order, the outline ceilings (partition die at most
42,700 um\ :sup:`2`, top at most 330,000 um\ :sup:`2`), the macros and
LANES = 48 are those of release 1.2. The function is that of release 1.1
(release 1.2 changed no RTL), with ECO 1's bridge fix written into the source
of ``bev_apb_bridge``. Throughput in cycles is unchanged: a column takes 4,096
cycles at 48 lanes (196,608 lane-cycles), which is 2.73 us instead of 3.03 us.

The period is 74.0 ps shorter, and we meet it by pipelining and by moving
logic, never by slowing a rate. A stage may add latency but never a bubble, so
the workload run still measures 4,096 x 48. Only ``clk`` changes. The other
clocks, modes, uncertainties, derates, stagger offsets and outside port
budgets are those of 1.x, the partition still leaves 60% of the period
(400 ps) outside its pins, and the bounds on the crossings between clocks and
on ``rst_n`` shrink to 666.7 ps. Whatever this section does not change stands
as specified above.

Two trials ran release 1.2's RTL at 666.7 ps with ideal clocks at placement:
partition_1500-trial-1 placed and routed the partition, and
bev_pool_1500-trial-1 placed the top. Other path delays below are estimates
from the cell delays in 1.2's reports at SS until the speed grade's own
trials.

Changes
-------

Each changed module stands whole in the speed grade's own RTL folder, and
every other module is release 1.2's. Each module is defined exactly once in
the speed grade's file lists, so that a changed module is never read from 1.2's
folder. Flops are counted for one partition or for the top.

.. list-table::
   :header-rows: 1
   :widths: 17 25 9 10 39

   * - Module
     - Change
     - Flops added
     - Latency (``clk``)
     - Seen at the ports
   * - ``bev_mac_array``
     - Split accumulator with a registered clear that loads the rounding
       constant, two copies of the clear a lane
     - 96
     - 0
     - Nothing
   * - ``bev_mac_array``, ``bev_ray_writer``
     - Carry resolve into ``rw_data`` beside the lanes
     - 0
     - 0
     - Nothing
   * - ``bev_resampler``
     - Sum register ``merge_sum`` between the merge adders and the
       saturation
     - 1,632
     - 0
     - Nothing
   * - ``bev_sram_64x256``, ``bev_sram_128x64``
     - Local copies of the BIST select and of every BIST input, and the
       compare as a select of two reductions
     - 157
     - +1 in BIST
     - ``mbist_done`` and ``mbist_fail`` rise one cycle later
   * - ``bev_part_mbist``
     - One more stage on the pass and last tags of a read
     - 2
     - +1 in BIST
     - As above
   * - ``bev_partition``
     - The MAC array hands the ray writer 17 bits a lane, and ``scan_en``
       reaches the write data's clock gates
     - 0
     - 0
     - Nothing
   * - ``bev_rec_merge``
     - Record port slice with ``m_rec_tready`` as the last multiplexer select
     - 0
     - 0
     - Nothing: same cycles at the ``m_rec`` pins as 1.x
   * - ``bev_rec_merge``
     - Landing flops for ``rec_tvalid`` and ``rec_tlast`` in each FIFO
     - 12
     - +1 for a record's turn
     - Partition: ``rec_tready`` keeps its rule. Engine: a record can leave
       one cycle later
   * - ``bev_rec_merge``
     - A head register in each FIFO, the stages' picks made ahead, and
       register copies of ``owner`` and ``skid_valid`` for the data selects
     - 1,641
     - 0
     - Nothing beyond the landing flops
   * - ``bev_col_dist``
     - West clock gates enabled from registers, and ``ready_seen`` and
       ``free_local`` under their columns
     - 0
     - 0
     - Nothing
   * - ``bev_regs``
     - The addressed partition's answer registered beside the response
     - 34
     - +1 for a partition access
     - A partition access ends one ``clk`` cycle later, inside the APB
       handshake
   * - ``bev_reset_ctrl``, ``bev_pool``
     - ``record_enable``, a copy of ``port_enable`` for the record port
     - 1
     - 0
     - Nothing
   * - ``bev_reset_ctrl``
     - Core reset held two cycles longer
     - 2
     - +2 at release
     - Partition: ``rst_n`` low two cycles longer. Engine: ``s_col_tready``,
       ``m_rec_tvalid``, ``s_col_free`` and APB service come back two cycles
       later
   * - ``bev_apb_bridge``
     - ECO 1's fix in the source: a two-flop copy of ``presetn`` on ``clk``,
       and no request taken while it is low
     - 2
     - 0
     - As release 1.1
   * - ``bev_mac_array``, only if taken at trial
     - One more depth broadcast level, or a multiply stage
     - listed when taken
     - +1
     - Partition and engine: a column's records leave one cycle later, and
       ``col_free`` can rise one cycle later after a column

As in 1.x, datapath registers that are loaded before they are read have no
reset. The speed grade adds ``acc_carry`` (loaded by the clear of row 0, like
the accumulator), ``merge_sum`` (loaded in g+2 of every bin before MERGE reads
it), ``bist_select`` (one edge behind ``running``, which is reset), the
wrappers' copies of the BIST inputs (loaded from reset registers of the
engine, or used only under ``bist_select`` or the copy of ``bist_check``),
``compare_pass`` (like ``check_pass``) and ``release_1`` and ``release_2``
(which can only lengthen a reset).

Lane accumulate loop
--------------------

In 1.x each lane adds its product into a 24-bit accumulator in one cycle, and
the first row of a slice selects the product alone, so the loop is a 24-bit
carry chain behind the first-row select. At 740.7 ps it missed by 11.4 ps
placed before high synthesis effort (partition-place-3), and at 666.7 ps it
missed by 74.2 ps from ``load_copy`` through the adder to ``accumulator[23]``
(partition_1500-trial-1). The speed grade keeps the loop to one cycle and
halves its carry chain.

The accumulator of each lane becomes a low half ``acc_low`` (12 bits), a high
half ``acc_high`` (12 bits) and a carry ``acc_carry`` (1 bit), all on the lane
clock. The carry out of the low half's add is registered, and the high half
takes it in the next cycle. With ``product`` the lane's 16-bit signed product
and ``clear`` the lane's first-row flag, each accumulate cycle does::

   low_base   = clear ? 128 : acc_low
   high_base  = clear ? 0   : acc_high
   carry_base = clear ? 0   : acc_carry

   {acc_carry, acc_low} <= low_base + product[11:0]                              (13 bits)
   acc_high             <= high_base + sign_extend(product[15:12]) + carry_base  (12 bits)

The lane's value is acc_high x 2\ :sup:`12` + acc_carry x 2\ :sup:`12` +
acc_low, modulo 2\ :sup:`24`. Each add raises it by the product, so after row
31 it is 128 more than release 1.x's sum. The 128 loaded by the clear is the
rounding increment: (sum + 128) >>> 8 is bits 23 to 8 of the lane's value,
which are {acc_high + acc_carry, acc_low[11:8]}. The value lies within
+-1,044,608 and never overflows 24 bits. In the example of Data formats, bin
10 ends with acc_low = 96, acc_high = 1 and acc_carry = 1, and the ray value
is {1 + 1, 0} = 32.

``clear`` is the first-row flag, loaded from ``first_d3`` and high in the
cycle whose add takes row 0 of a slice. It forces the feedback inputs to their
constants through one AND gate a bit (an OR gate at bit 7 of the low half) in
front of the adders, instead of selecting behind them. Each half is then a
gate and a 12-bit add, about 460 ps with the flop. The clear sits in series
with the carry chain, so its fanout must stay small: each lane has two copies,
``clear_low_copy`` for the low half and ``clear_high_copy`` for the high half
and the carry, where 1.x had one (``load_copy``). With one copy driving all 25
gates, its buffer tree took about 200 ps of the loop in trial placement
(partition_1500-trial-2). A carry-save loop would be one full
adder deep, but it would add 1,152 flops (about 420 um\ :sup:`2`), which the
area budget cannot carry.

Carry resolve
-------------

With the 128 loaded by the clear, rounding needs no adder of its own. The step
after the accumulator is the carry resolve, a 12-bit increment of ``acc_high``
by ``acc_carry`` with ``acc_low[11:8]`` passed through. The MAC array hands
the ray writer these 17 bits a lane (in place of 1.x's 24), valid in the cycle
in which ``acc_valid`` is high.

In 1.x the rounding, a 17-bit increment, fed ``rw_data`` at the macros'
write pins straight from the accumulator. It had +1.9 ps placed at 740.7 ps
(partition-place-6) and missed by 89.1 ps at 666.7 ps
(partition_1500-trial-1), in the increment's OR chain and the long wires
behind it.

The resolve is now the stage between the accumulator and the ray write
register. ``rw_data`` loads {acc_high + acc_carry, acc_low[11:8]} of each lane
at the edge that ends the ``acc_valid`` cycle, through a clock gate enabled by
``acc_valid``, and each lane's 16 bits stand beside that lane in the lane band.
The stage holds a 12-bit increment and no long wire, about 470 ps with the
flop. The write data then cross up to about 200 um to macros m and m + 3 and
the BIST multiplexer in the write cycle, about as far as 1.2's already ran
(partition-grt-1). The ray write comes in the same cycle as in 1.x, and the
slot rules are unchanged.

Merge adders
------------

``run_word`` is ``bev_resampler``'s run register, six 256-bit registers with
one clock gate each, loaded in MERGE. Release 1.x forms its next value in one
cycle from the ray read register ``read_word`` of ``bev_ray_buffer``::

   run_next = same_cell ? add_saturate(run_value, bin_value) : bin_value

The path is a ripple of full adders with the saturation and the select merged
into its last cells, behind a read register whose gated clock arrives after
that of ``run_word``. It had +17.4 ps at 740.7 ps (partition-signoff-3), and
the routed trial met it with only +8.3 ps at 666.7 ps
(partition_1500-trial-1), which cannot also carry hold repair and the final
clock tree. A register after the adders' input select would not cut it,
since the select is part of the last adder cell, so the register goes between
the adders and the saturation::

   merge_sum[c] <= sign_extend_17(run_value[c]) + sign_extend_17(bin_value[c])
   run_next[c]   = same_cell ? saturate(merge_sum[c]) : bin_value[c]
   saturate(s)   = (s[16] != s[15]) ? {s[16], {15{~s[16]}}} : s[15:0]

for each channel c. This is 1.x's add_saturate, split after the add.
``merge_sum`` holds 96 x 17 = 1,632 flops in six groups of 272, each beside its
channel group's adders under its ray buffer pair and loaded through a clock
gate enabled by ``rd_valid``.

The resampler's states, their order and its rate are unchanged. A bin's read
is granted in cycle g, the second REQUEST cycle, ``read_word`` loads at the end
of g+1, ``rd_valid`` is high in g+2, and MERGE is g+3. The adders now work in
g+2 and the saturation and the select in g+3. Both adder inputs are stable in
g+2, because ``read_word`` holds until the next grant, which comes only after
MERGE, and ``run_word`` loads only in MERGE. ``same_cell`` is registered in
both READ cycles and holds in MERGE. A bin still takes five cycles and a
record seven, 768 cycles for a column of 64 bins and 64 records.

One difference shows at the pins, outside any transfer. A core reset opens
the run and record clock gates, so ``run_word`` reloads from the stale
``merge_sum``, and ``rec_tdata`` can differ from 1.x's for a cycle after the
reset while ``rec_tvalid`` is low.

The g+3 path (an XOR, the saturation and the select) is about 200 ps. The g+2
path is the trial's path without them, and the trial shows whether
``read_word``'s gated clock must be balanced to that of ``run_word``. If the
g+2 path still misses, MERGE moves one cycle later and ``merge_sum`` loads at
the end of g+3 under a two-cycle constraint, whose reason is that both
operands hold from g+2 until MERGE. A bin then takes six cycles, 64 x 6 +
64 x 7 = 832 cycles a column.

Depth broadcast and multiply
----------------------------

The depth byte of a row is picked beside the column buffer's read register
into ``depth_byte`` and copied to the six lane groups (``depth_copy``, on each
group's lane clock). No path into either missed in partition_1500-trial-1, and
the multiply into ``product`` met with +2.2 ps placed. Both are decided at the
speed grade's trial, with the timing after the clock tree in view. One more
depth level, or a stage in the multiplier, is added if a path into
``depth_byte``, a ``depth_copy`` or ``product`` has less than 40 ps of slack
with ideal clocks, which leaves room for the partition's OCV (about 24 ps) and
the tree's skew. Neither is taken now, but the multiply's +2.2 ps is well
under that margin, so a multiply stage is likely.

The depth level is ``depth_middle``, two 8-bit copies between ``depth_byte``
and the group copies. A multiply stage splits each multiplier before its
final add. Either one delays the feature read request, the step tags that
travel with the feature data (not ``issue_row``) and ``bank_release`` by a
register, so the MAC pipeline grows by one cycle without a bubble. A column's
records then leave one cycle later, ``col_free`` can rise one cycle later, and
``busy`` of the MAC array covers the added stage so that DRAINED stays exact.
The delayed registers are listed here when a stage is taken.

Memory BIST paths
-----------------

partition_1500-trial-1 also missed two BIST paths:

* The BIST select. ``bist_en`` (``running`` of ``bev_part_mbist``) selects the
  BIST inputs of all 13 wrappers, about 3,200 multiplexer inputs, through a
  tree of ten buffer levels (-56.2 ps at the ray buffer's ``wd_in``).
* The compare. ``bist_expect`` meets all 3,136 read bits in XOR gates ahead of
  each wrapper's 256-input OR (-33.3 ps at ``bist_fail``).

Each wrapper (``bev_sram_64x256`` and ``bev_sram_128x64``) therefore registers
``bist_en`` in a flop of its own, ``bist_select``, which drives its BIST
multiplexers one cycle after ``running`` changes. A trial placement with only
that change then missed on the other broadcasts (partition_1500-trial-5,
-53.0 ps at ``wd_in`` of ``u_ray4``): ``bist_wbit`` drives the write-data
multiplexers of all 13 macros through one buffer tree, and ``bist_addr``
reaches every macro's address pins the same way. Each wrapper therefore also
registers every BIST input (``bist_ce``, ``bist_we``, ``bist_addr``,
``bist_wbit``, ``bist_check`` and ``bist_expect``) beside its macro, so that
the engine's broadcasts drive 13 flops each. Every BIST operation reaches its
macro one cycle later than in 1.x, and the wrapper still compares in the
cycle after a read. ``bev_part_mbist`` carries the pass and last tags of a
read through one more stage (``compare_pass``, ``compare_last``), so it
samples the fail bits one cycle later and ``running`` falls one cycle later.

The first BIST operation comes two cycles after ``running`` rises and the last
three cycles before it falls, and a start requires every partition disabled
and drained, so ``bist_select`` spans every operation. At the ports,
``mbist_done`` and ``mbist_fail`` rise one cycle later than in 1.x and still
clear in the cycle after a start is taken. Two rules follow, and verification
checks both: a macro's functional chip enable is low in every cycle in which
``bist_select`` differs from ``running``, and the wrapper's BIST chip enable
is high only while ``bist_select`` is high.

The compare becomes::

   mismatch = bist_expect ? ~(&rdata) : (|rdata)

the same function as 1.x's, with both reductions of the read word independent
of ``bist_expect``, which now drives one select a wrapper. Each branch sees
faults of one polarity only (a bit stuck at 0 in the r1 reads, stuck at 1 in
the r0 reads), so the BIST run on the final netlist is repeated with one fault
of each kind. BIST still takes at least 1,920 cycles, 1.28 us.

Record port
-----------

1.x's slice beside the east pins (see Merge) loads its output register
``port_beat`` (274 bits) through a multiplexer whose select is ``port_load``,
formed from ``m_rec_tready`` by three gates (``port_take``, ``port_free``,
``port_load``) and the reset term. That path was 1.2's worst at the top,
+13.3 ps in the top's sign-off (bev_pool_eco1-release-1.2) and +5.4 ps flat
(release-1.2), and bev_pool_1500-trial-1 placed it at -414.4 ps.

The speed grade keeps the slice's registers, its one cycle of latency and its
one beat a cycle, and writes every next state that depends on
``m_rec_tready`` as a 2:1 multiplexer whose select is ``m_rec_tready`` and
whose two inputs come from registers alone. With::

   offered       = port_skid_valid | port_in
   next_beat     = port_skid_valid ? port_skid : stage_beat[2]
   free_if_ready = ~port_valid | m_rec_tvalid      (output free if m_rec_tready is high)
   free_if_low   = ~port_valid                      (output free if m_rec_tready is low)

each of the 277 flops loads ``m_rec_tready ? next(free_if_ready) :
next(free_if_low)``, where next(free) is 1.x's next state with ``port_free``
replaced::

   port_beat        <= ((free & offered) | ~rst_n) ? next_beat : port_beat
   port_valid       <= rst_n & (free ? offered : 1)
   port_skid_valid  <= rst_n & ~free & offered
   m_rec_tvalid     <= port_enable & (free ? offered : 1)

``free_if_ready`` relies on ``m_rec_tvalid`` implying ``port_valid``, which
holds because ``port_enable`` falls before ``top_rst_n`` and rises after it.
``port_in`` (``last_valid & ~port_skid_valid``), the skid register's gate and
the registered ready towards the last merge stage are 1.x's. The pin thus
drives an input buffer and a buffer tree to 277 select pins and nothing else,
and every cycle at the ``m_rec`` pins is as in 1.x. A clock gate on the pin
would cost its early clock, about 100 ps in the first layouts of 1.0
(bev_pool-grt-7).

The path is about 100 ps (input buffer, two tree levels, the multiplexer)
against 127.1 ps in the top and 119.2 ps flat (see Timing budgets). About
67 ps of what 1.2 lost here come from the slice hanging on the early, ungated
part of the tree. If the top's trial misses ``m_rec_tready``, the slice's
flops take a clock branch balanced to the top's mean register arrival, which
gives that back. Their outputs then leave up to 67 ps later, which their
191.7 ps still covers, and the branch counts in the shift spread and the edge
offsets.

Merge FIFOs
-----------

In 1.x, ``rec_tvalid`` and ``rec_tlast`` of a partition run from its pins
through each FIFO's adders into ``count``, ``records`` and ``ready``, which
from the upper row closed only with useful skew (bev_pool-closure-1). The
speed grade lands both pins in flops first. For each partition n::

   write_pointer <= write_pointer + rec_tvalid                   (rec_tvalid selects)
   landed_valid  <= rec_tvalid                                   (reset to 0)
   landed_last   <= rec_tvalid & rec_tlast                       (reset to 0)
   entry e loads the pins' beat when write_pointer == e and count + landed_valid != 8
   held          = count + landed_valid - fifo_pop
   count         <= held
   records       <= records + landed_last - (fifo_pop & head.last)
   ready         <= rec_tvalid ? (held <= 4) : (held <= 5)

   fifo_has_record  = (records != 0) | (count + landed_valid == 8)
   fifo_has_another = records > 1

count + landed_valid is the number of beats held, exactly as 1.x's
``count``. ``ready`` keeps 1.x's rule (at most five beats held after the edge,
so three more always fit), so ``rec_tready`` at the partition pins is
unchanged. ``rec_tvalid`` reaches only flop inputs and the selects of
``write_pointer`` and ``ready``, and ``rec_tlast`` one AND gate. A record's
TLAST counts in ``records`` one cycle after it is written, so a record can
take its turn one cycle later, which costs no column time at 56% busy, and
``records`` never goes below 0.

Merge FIFO heads
----------------

In 1.x a merge stage reads each of its two FIFOs through the FIFO's
eight-way read multiplexer, whose output runs across the stage's part of the
strip (about 266 um for stage k with the FIFOs of partitions k and k+3) into
``main`` and ``skid`` in the same cycle. Its TLAST bit also starts the
arbitration into ``owner`` and ``turn``. The trial placement of 1.2's RTL at
666.7 ps missed these paths by 358.8 ps (``main``), 338.3 ps (``skid``) and
84.1 ps (``owner``) with ideal clocks (bev_pool_1500-trial-1).

Each FIFO therefore shows its oldest beat from a head register beside its
entries, and the stage reads only registers::

   head_free     = ~head_valid | fifo_pop
   head_load     = head_free & (held != head_valid)
   head         <= entries[read_pointer]          (gated, when head_load)
   head_valid   <= head_free ? (held != head_valid) : 1
   read_pointer <= read_pointer + head_load
   fifo_has_beat = head_valid

``held`` (count + landed_valid) counts the head's beat as well, so ``ready``,
``records`` and ``fifo_has_record`` keep the rules above and a FIFO still
holds at most eight beats. An entry's gate closes only when all eight entries
are full and the head is empty, which the ready rule never allows. The head
(271 bits, 1,626 flops for the six FIFOs) has no reset, since it loads through
its own clock gate, which opens in reset; ``head_valid`` resets to 0.

A beat enters the head at the earliest in the cycle after it lands, so it can
leave the FIFO two cycles after the partition showed it. A stage takes a
partition only for a whole record, whose TLAST counts in ``records`` two
cycles after it was shown, and by then the record's first beat is in the
head. The head reloads at the edge at which its beat moves, so a record still
leaves one beat a cycle. The head therefore adds no cycle at the ports beyond
the landing flops.

Each stage also makes its pick ahead for the two cases in which it can pick,
a free stage and an owner whose TLAST moves in this cycle, and ``move_last``
only chooses between them. Copies of ``owner`` and ``skid_valid``
(``source_select``, ``skid_select``) drive the 271 selects of the beat and of
``main_next``, so the arbitration does not wait on that load. Neither changes
a cycle at the ports.

The top's trial placement with these changes (bev_pool_1500-trial-3) then
missed only at ``m_rec_tvalid``, by 128.4 ps: ``port_enable`` stands at the
west end of the strip beside the column port, and the gate that combines it
with the slice's state was placed half way, so the slice's own path crossed
the strip twice. ``bev_reset_ctrl`` now gives the record port a copy of its
own, ``record_enable``, the same register as ``port_enable``, which the strip
places beside the slice. With it the top placed within 22.7 ps
(bev_pool_1500-trial-4).

Register file answer
--------------------

The addressed partition's configuration answer is registered once more beside
the response in ``bev_regs`` (``selected_valid``, ``selected_rdata``,
``selected_error``), since the answer's valid flag crossed the strip and drove
a 50-load enable in the same cycle (-69.3 ps in bev_pool_1500-trial-1). A
partition access ends one ``clk`` cycle later, well inside the APB handshake.

Column port
-----------

In 1.x every ``s_col_*`` input already lands in the west skid buffer's
registers, and ``s_col_tready`` and ``s_col_free`` come straight from flops.
But ``s_col_tvalid`` also reaches the enables of the two clock gates
(``west_main_load`` and ``west_skid_load``, through ``west_accept``), whose
clock comes early. The speed grade enables them from registers, with
``s_col_tready`` in place of ``west_accept``::

   main gate enable = west_main_free & (west_skid_valid | s_col_tready)
   skid gate enable = s_col_tready & ~west_main_free

The main register may then load a beat that did not move, and the skid
register one that the main register took. Neither matters, because
``s_col_tready`` is high only while the skid register is empty, and nothing
reads the main or the skid register, the decoded TDEST included, unless its
valid flag is set. ``west_main_valid`` and ``west_skid_valid`` are unchanged,
and ``s_col_tvalid`` now reaches only the inputs of those two flops and of
``s_col_tready``. Nothing changes at the pins.

Partition boundary
------------------

The top keeps 400 ps (60%) on its side of every crossing and the partition
266.7 ps, about 325 ps and 218 ps after uncertainty and OCV. Both levels count
from register arrival as in 1.x, so the speed grade's flow keeps 1.2's routed
ECO with its clock balance step and the same scripts. The step's target (each
partition's registers 8 ps behind the top's) is restated here for the speed
grade's insertion delays once its partition's timing views exist. The shift
arrival spread and the edge offsets cover every register clocked in shift.

* Every partition input is captured by a flop near its pin, and every output
  comes straight from a flop, as in 1.x.
* Every top register that drives a partition input stands in the strip under
  that partition's column (``col_*``, the configuration pins, ``rst_n`` and
  ``mbist_start``). ``col_tvalid`` still comes through a 3-bit compare and an
  AND of registered terms.
* Every partition output reaches its first top register through wire, buffers
  and at most one gate or one multiplexer select, and that register stands
  under the partition's column. ``free_local`` (``col_free``) and
  ``ready_seen`` (``col_tready``) of ``bev_col_dist`` move there from the west
  end, and ``free_seen`` stays at the west pins.
* A further stage that the trial finds necessary on a crossing goes inside the
  partition rather than in a channel. Before one is taken, its effect at each
  partition pin (beats in flight, the cycle from which ``col_free`` can be
  trusted, the FIFO threshold) and its latency are stated here and in *BEV
  pooling engine interface*, with a row in the Changes table. On the record
  port, for example, such a stage puts one more beat in flight after
  ``rec_tready`` falls, and the merge FIFO then keeps ``rec_tready`` high only
  while it holds at most four beats after the edge.
* A top register that must stand in a channel gets its own group-0 clock
  branch, delayed to the top's register latency, and counts in the shift
  spread and the edge offsets. The only other clock there is the spine's
  buffer for the upper partition pin, about 243 ps early, which would cost
  that much setup and widen the shift spread to about 356 ps against 0.2 ns.

Core reset
----------

``bev_reset_ctrl`` holds the core reset two ``clk`` cycles longer than its
synchronizer's output, and asserts it as early as 1.x::

   release_1    <= rst_sync_n                         (no reset)
   release_2    <= release_1                          (no reset)
   core_release  = rst_sync_n & release_1 & release_2
   part_rst_n   <= {6{core_release}}
   top_rst_n    <= part_rst_n[0]
   port_enable  <= core_release & top_rst_n

Assertion is unchanged, so ``s_col_tready`` and ``m_rec_tvalid`` still fall no
later than the fifth edge at which ``rst_n`` is low. Release comes two cycles
later at the partitions' ``rst_n`` pins, in the top's logic and at the stream
ports. ``core_release`` is low whenever ``rst_sync_n`` is, so the power-on
values of ``release_1`` and ``release_2`` can only lengthen a reset. They are
ordinary flops, which the scan swap puts on the chains like every other core
flop, so capture controls them. Only the synchronizers and the TAP stay off
the chains.

The minimum of ``rst_n`` stays 16 ``clk`` cycles (10.67 ns), which the
locked bench uses. The core side needs at most 11 edges, as in 1.x, since the
stretch does not delay assertion. The APB side is certain to sample the core
reset only if it lasts longer than one ``pclk`` period (10 ns) after the cycle
that the ``clk`` synchronizer can lose. Without the stretch that is
(16 - 1) x 666.7 ps = 10.0 ns, with no margin, and with it (16 - 1 + 2) x
666.7 ps = 11.33 ns, which leaves 1.33 ns (1.x left 1.1 ns). A slower
``pclk`` needs ``rst_n`` held for the longer of one ``pclk`` period and 16
``clk`` cycles.
The minimums of ``presetn`` (4 ``pclk`` cycles) and ``trst_n`` (2 ``tck``
cycles) are those of 1.x.

After ``rst_n`` rises, the APB side answers with PSLVERR until it sees
``blocked`` fall. We bound that from worst-case edge counts, with every
two-flop synchronizer taking its third edge, at ``pclk`` 10 ns:

* The bridge takes the core reset, and raises ``blocked``, by the sixth
  ``clk`` edge after ``rst_n`` falls (4.0 ns).
* ``blocked`` reaches the APB side by the third ``pclk`` edge after that, and
  comes back by the third ``clk`` edge after that one.
* ``blocked`` falls at the next ``clk`` edge, or at the eighth ``clk`` edge
  after ``rst_n`` rises (5.33 ns, three edges in the synchronizer, two in the
  stretch and two in the reset pipeline) if that is later.
* The APB side's synchronizer takes the fall by the third ``pclk`` edge after
  it. An access first sampled with PENABLE high at that edge or before is
  answered with PSLVERR in the next ``pclk`` cycle.

At the shortest reset (10.67 ns) the round trip governs. Its ``clk`` part takes
at most four edges (2.67 ns), less than a ``pclk`` period, so the last edge
with PSLVERR comes less than 4.0 + 6 x 10 - 10.67 = 53.3 ns after ``rst_n``
rises, and that transfer ends within 63.3 ns (6.33 ``pclk`` cycles). A longer
reset only brings the last edge closer to the rise, down to 5.33 + 30 =
35.3 ns. An access first sampled with PENABLE high after the window is served.
The window is wider than the 4.3 ``pclk`` cycles measured on 1.x (*Design
review*, Review of the bridge's power-on fix, row N4), because a simulation
takes every synchronizer at its second edge.

Timing budgets
--------------

Each budget is what is left of the period after the delay outside, the 25 ps
setup uncertainty and the OCV of the launch and capture clock paths that the
two ends do not share, before the capture register's setup. At 5% on each side
the OCV is about 50 ps at the top, whose registers sit about 500 ps down the
tree, and about 24 ps in the partition (240.0 ps insertion, partition-ir-1).
Flat timing across the hierarchy counts the port budgets from the register
nearest the mean arrival over the whole engine, which can lie 117 ps from a
port register (559.6 ps against 442.6 ps, bev_pool-eco1-2). Flat budgets of
inputs therefore use 117 ps in place of the 50. Outputs gain from the same
offset, since their early register launches sooner, so their rows give the
level's figure.

.. list-table::
   :header-rows: 1
   :widths: 24 20 14 42

   * - Path
     - 1.2 at 740.7 ps
     - Left at 666.7 ps
     - Speed grade
   * - ``s_col_*`` inputs (300 ps outside)
     - 415.7 ps less OCV
     - 291.7 ps, 224.7 flat
     - Pin, buffer, decode or 2:1 multiplexer into the skid or main
       register: about 100 ps
   * - ``s_col_tready``, ``s_col_free`` (300 ps outside)
     - 415.7 ps less OCV
     - 291.7 ps
     - Flop and output buffer: about 80 ps
   * - ``m_rec_tready`` (400 ps outside)
     - +13.3 ps top, +5.4 ps flat (path 187.8 ps)
     - 127.1 ps, 119.2 flat
     - Pin to 277 multiplexer selects: about 100 ps
   * - ``m_rec_*`` outputs (400 ps outside)
     - 315.7 ps less OCV
     - 191.7 ps
     - Flop and output buffer: about 80 ps, up to 67 ps more if the slice is
       clocked at the mean
   * - Partition crossing, top side (60%)
     - 444.4 ps less 75 ps
     - 325 ps
     - Register to pin, or pin to a landing register under the column
       through at most one gate
   * - Partition crossing, partition side (40%)
     - 296.3 ps less 49 ps
     - 217.7 ps
     - A flop at every pin. 1.x's outputs used about 188 ps
   * - Lane accumulate loop
     - -11.4 ps placed before high effort
     - 617.7 ps
     - Two 12-bit halves: about 460 ps
   * - Accumulator to ``rw_data`` (resolve)
     - +1.9 ps placed (rounding)
     - 617.7 ps
     - 12-bit increment, register beside its lane: about 470 ps
   * - ``rw_data`` to the ray macros
     - met
     - 567.7 ps after the macro's 50 ps setup
     - Up to 200 um of route and the BIST multiplexer
   * - ``read_word`` to ``merge_sum``
     - +17.4 ps routed, to ``run_word``
     - 617.7 ps
     - The add alone. The whole path met with +8.3 ps routed in
       partition_1500-trial-1
   * - ``merge_sum`` to ``run_word``
     - (new)
     - 617.7 ps
     - Saturation and select: about 200 ps
   * - Macro read to read register
     - met
     - 617.7 ps
     - 240 ps in the macro (218 ps typical plus the 10% derate), short
       wire: about 310 ps
   * - Depth broadcast, multiply into ``product``
     - met
     - 617.7 ps
     - One more level or a multiply stage if the trial leaves less than
       40 ps with ideal clocks
   * - BIST select and compare
     - met
     - 617.7 ps
     - Local ``bist_select``, and reductions selected by ``bist_expect``

How the figures come about. The port rows are 666.7 - 300 - 25 - 50 =
291.7 ps and 666.7 - 400 - 25 - 50 = 191.7 ps, and flat 224.7 and 124.7 ps.
For ``m_rec_tready`` 1.2's own figures count instead, because the top's
sign-off already paid for the slice's early clock. With the path at 187.8 ps
(bev_pool-eco1-2), 740.7 - 400 - 187.8 - 13.3 = 139.6 ps went to
uncertainty, clock offsets and setup in the top's sign-off, and 147.5 ps flat,
which leaves 127.1 and 119.2 ps for the path at 666.7 ps.
The crossing rows are 400 - 25 - 50 = 325 ps and 266.7 - 25 - 24 = 217.7 ps,
and the rows inside the partition 666.7 - 25 - 24 = 617.7 ps. The macros have
a typical view only, and the constraints derate their delays by 10% either
way, as in 1.x. The trial figures of each path are given in its section.

bev_pool_1500-trial-1 placed the top with ideal clocks. Its worst families
were ``m_rec_tready`` to ``port_beat`` (-414.4 ps), the merge FIFO read into
the stage registers (-358.8 ps into ``main``, -338.3 ps into ``skid``), the
stage arbitration (-84.1 ps), the register file's answer (-69.3 ps) and
``col_free`` into ``free_local`` (-50.5 ps). The record port, the FIFO read
change and the move of ``free_local`` address the first two and the last, and
every family is reported again on the speed grade's RTL.

Hold does not depend on the period, but the speed grade adds short paths that
need hold at FF in func and shift: the landing registers under each column
(``free_local``, ``ready_seen`` and the FIFO landing flops, tens of microns
from the lower row's pins), ``merge_sum`` to ``run_word``, ``acc_carry`` to
``acc_high``, ``bist_en`` to ``bist_select`` and the stretch flops. Their hold
buffers count in the routed area below. The SLVT share is reported at each
level and each trial against 32% of cells. partition_1500-trial-1 placed the
partition with 19.5%.

Area
----

The partition's outline keeps 1.x's rule. The core is sized so that the
synthesized cells (each flop at the size of its scan twin), the taps and the
macros fill 66% of it, up to the die's ceiling of 42,700 um\ :sup:`2`, which
allows 610 rows (164.7 um of core, 169.02 um of die). Utilization rises above
66% only if that ceiling binds, which happens above about
7,800 um\ :sup:`2` of cells by the outline's measure. For 1.2's RTL at
666.7 ps the measure was 6,887.9 um\ :sup:`2`, which gave 590 rows
(partition_1500-trial-1).

A flop counts 0.36 um\ :sup:`2` (``SDFHx1``) and a clock gate
0.28 um\ :sup:`2` (``ICGx2``).

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - Change
     - Flops
     - Area (um\ :sup:`2`)
     - Level
   * - Carry of the split accumulator
     - 48
     - 17.5
     - partition
   * - Carry resolve into ``rw_data``
     - 0
     - about 0 (a 12-bit increment and a gate replace a 17-bit increment and
       hold logic)
     - partition
   * - ``merge_sum`` and its six clock gates
     - 1,632
     - 596.5
     - partition
   * - ``bist_select`` copies
     - 13
     - 4.7
     - partition
   * - Depth broadcast level, if taken
     - about 37
     - 13.5
     - partition
   * - Reset stretch, FIFO landing flops, bridge fix
     - 16
     - 5.8
     - top
   * - Record port slice's multiplexers
     - 0
     - about 35
     - top

The partition's planned changes add 1,693 flops and about 619 um\ :sup:`2`,
which brings the measure to about 7,510 um\ :sup:`2` (604 rows) and leaves
about 290 um\ :sup:`2` (3.7%) under the ceiling for the sizing of the new
logic. The budget itself is set at trial synthesis of the speed grade. Hold
buffers and repair come after synthesis and are not in the measure. 1.2's
routed cell area was 1.19 times its measure (7,890 against
6,620 um\ :sup:`2`, partition-release-1.2), which projects about
8,950 um\ :sup:`2` routed, 69.5% of a 604-row core against 1.2's 69.1%.

With the partitions at 610 rows, the top's outline comes to 797.04 x 413.1 um
= 329,257 um\ :sup:`2`, which leaves about 740 um\ :sup:`2` under its ceiling,
less than 1 um of strip. The top's changes (about 40 um\ :sup:`2`) do not need
it.

Power and IR
------------

Dynamic power scales with frequency, 11% more at 666.7 ps. The new flops add
little, since ``merge_sum`` loads once a bin and the carries are on the lane
clocks. The workload then draws about 100 mW a partition and 610 to 630 mW at
the top, against 88.1 mW (partition-release-1.2) and 544.5 mW
(bev_pool_eco1-release-1.2). Static drop scales with current, so the top's
1.31% (VSS) becomes about 1.47 to 1.52% against its 1.6%, and the partition's
0.43% (VDD) about 0.49% against 0.8%. The locked limits fix that split of the
3% at 1.25 times peak power.

M8 and M9 already carry straps of the kit's widest 2 um at 1 um spacing (see
Power grid), so neither can be widened or packed closer. The levers are on
M7: the pairs over the strip and the channels (one pair every 10 um now), the
groups over the partitions, and the via arrays between M6, M7 and M8. The
top's drop is measured at trial, and if it reads above 1.5% the grid is
strengthened then, not at the end.

The shift clock stays at 200 MHz. Each partition's shift power grows with its
flops, about 19%, from 44.2 mW (release-1.2) to about 53 mW, and the top's
shift configuration takes the new figure. The partition's shift drop then
rises from 0.14% to about 0.17% and the top's from 0.66% to about 0.78%. The
chains grow by the same 19%, and every new flop joins them.


Estimates
=========

Every figure in this document is a derivation, and measured figures are kept
in the run records. The cell areas and counts, the strip's fill and the top's
cell count are estimates until trial synthesis. The macro sizes and pin
positions come from the abstract views of ``fakeram7_64x256`` and
``fakeram7_128x64``, and their timing model is typical only (25 C), so slack on
every path into or out of a macro at SS and FF is an estimate. The macro power
is a planning figure, not one from the model.
