=========================
kitale-are specification
=========================

kitale-are is the allreduce reliability engine for one group of four ports of
the collective switch. It reduces the contributions of up to 32 children into
one sum per slot and sends the sum to the parent. The switch carries 16 such
engines, one per four of its 64 ports, and the chip's clock tree balances all
of them against the crossbar. The engine is built for ASAP7 at 850 MHz, with
its RTL in SystemVerilog and its layout from OpenROAD-flow-scripts.

What is seen at the ports and registers, including the exact arithmetic and
the outcome of requests that meet, is given in *kitale-are interface*. The
partition ports, budgets, pin orders and hand-off views are given in
*kitale-are integration notes*.


1. Function
===========

Contributions arrive from the port crossbar on the west edge as 512-bit beats
of 32 BF16 elements, each with a 48-bit header that names the slot, the beat,
the child, the sequence and the epoch. Four beats form a slot, and up to 32
slots are in flight. Each element is converted to FP32 and added into its
slot's partial sum. When all children of the slot's mask have contributed to a
beat, that beat's sums leave on the east edge rounded to BF16. The sums stay
resident until the parent acknowledges the slot, which releases it and returns
a credit to the children on the west edge.

Lost and repeated messages are recovered by a timer per slot. A slot still
waiting for children asks the missing ones to resend, a complete slot whose
acknowledgement is late replays its sums, and a free slot repeats its credit.
A slot that reaches its replay limit fails and waits for software. An APB
register file on its own clock holds the child mask, the timeout, the replay
limit and the epoch, and reads back slot states and event counters.

The engine takes one contribution beat per cycle, sustained, which is
435.4 Gb/s of element data at 850.3 MHz. The last beat of a slot beat leaves
as a result 8 cycles after it arrives, and a credit leaves 4 cycles after the
parent's acknowledgement (section 4).


2. Levels and names
===================

The engine is built in two levels. Four reduction lanes and one slot tracker
are hardened as partitions inside the top level, which holds the ingress, the
egress, the child message queue, the register file and the reset tree. The
levels are given below with the requirements' size estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 14 22 18 30

   * - Level
     - Module
     - Instances
     - Own cells
     - Macros
   * - top
     - ``are_top``
     - 1
     - about 11,000
     - none
   * - lane partition
     - ``are_lane``
     - ``u_lane0`` to ``u_lane3``
     - about 24,000 each
     - 4 x ``fakeregfile_128x64``
   * - tracker partition
     - ``are_tracker``
     - ``u_tracker``
     - about 18,000
     - 1 x ``fakeregfile_128x64``, 1 x ``fakeregfile_32x46``

The units of each level are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Units
   * - top
     - ``are_ingress`` (input registers, header check, pseudo-beat injection,
       admission, ``ctb_ready``), ``are_egress`` (result assembly, skid queue,
       output register), ``are_cmsg`` (child message queues), ``are_apb``
       (registers on ``pclk``), ``are_cdc_*`` (handshakes), ``are_reset``
       (reset synchronizers and the reset register of each partition)
   * - lane
     - ``are_lane_in``, ``are_bf16_to_fp32``, ``are_fadd`` (one per element),
       ``are_lane_bypass``, ``are_fp32_to_bf16``, ``are_result_queue``,
       ``are_sram_128x64``
   * - tracker
     - ``are_trk_classify`` (bitmap and context pipeline, completion),
       ``are_trk_slots`` (states, sequences, timers, credits),
       ``are_trk_timeout`` (expiry service), ``are_trk_ack``,
       ``are_trk_counters``, ``are_sram_128x64``, ``are_sram_32x46``
   * - common
     - ``are_clock_gate`` (wraps ``ICGx1_ASAP7_75t_R``), ``are_sync``
       (two-flop synchronizer)

The lane has one parameter, ``ADDERS``, the number of FP32 adders. The
requirements accept 4 to 8, and the lane has 8, one adder per element of its
slice, because the throughput needs one beat per cycle. At 4 a beat would
need two cycles and the rate would halve, but the pipeline has no second
pass over a beat, so only 8 is built and tested. A simulation of a copy set
to 4 left elements 4 to 7 without an adder and did not halve the rate. If
the first synthesis of the lane is far from 24,000 cells at 8 adders, the
size estimate is corrected and the adders stay.

Each level has a sign-off configuration named after it, and the partitions
are run before the top.


3. Clocks, modes and corners
============================

The engine has two clocks, both entering on the north edge. There is no
divided or generated clock. The clocks are given below in each mode.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Clock
     - ``func``
     - ``shift``
     - Reaches
   * - ``clk``
     - 1.176 ns (850.3 MHz)
     - 10 ns
     - all of both partitions and the top's core logic
   * - ``pclk``
     - 10 ns, asynchronous
     - 10 ns
     - ``are_apb`` and the APB side of the handshakes

``scan_en`` is 0 in the ``func`` mode and 1 in the ``shift`` mode. Both
clocks carry an uncertainty of 35 ps for setup and 10 ps for hold in both
modes. Partitions have ``clk`` only.

Setup is closed at the kit's SS corner (0.63 V, 100 C) and hold at FF
(0.77 V), with TT (0.70 V) for power and IR drop. Cells and nets are derated
by 5% early and late. The SRAM macros have typical views only and are derated
by 10%. Figures that rest on them are estimates.


4. Pipeline
===========

4.1 Cycle table
---------------

The datapath past the ingress register never stalls. Beats, and the
pseudo-beats that the engine injects for itself, move through at a fixed
latency, and flow control is done at ``ctb_ready`` alone. The table below
gives the cycles of one beat, with cycle 0 the transfer at the ``ctb`` pins.
An event "at the end" of a cycle takes place on the rising edge that closes
it.

.. list-table::
   :header-rows: 1
   :widths: 7 21 26 26 20

   * - Cycle
     - Ingress (west strip)
     - Tracker
     - Lane (each)
     - Egress (east strip)
   * - 0
     - beat into the pin register
     -
     -
     -
   * - 1
     - header checked, beat registered
     -
     -
     -
   * - 2
     -
     - header into input flops, bitmap and context reads sampled on the same
       edge (read address straight from the ports)
     - slice and row address into input flops, sum read sampled on the same
       edge
     -
   * - 3
     -
     - bitmap merge with bypass, classification, completion compare, decision
       registered
     - read data registered, BF16 to FP32
     -
   * - 4
     -
     - decision on the ports, bitmap and context written
     - decision and bypass selects registered
     -
   * - 5
     -
     -
     - FP32 add with in-flight bypass, sum registered
     -
   * - 6
     -
     - header pushed into the header queue
     - sum written, rounded to BF16, result pushed into the result queue
     -
   * - 7
     -
     - header queue head on the ports
     - result queue head on the ports
     - lane results and header registered together
   * - 8
     -
     -
     -
     - ``res_valid`` at the pins

A result therefore leaves 8 cycles after the beat that completed it, against
the specification's 15. The cycles 2 and 7 are the hops across the die. The
spare 7 cycles pay for a second register on a hop that misses timing, and for
queueing. Stages added later are listed in section 4.4 with their reasons.

An acknowledgement takes the path below, with cycle 0 its transfer at the
``ack`` pins.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Step
   * - 0
     - acknowledgement into the east strip's pin register
   * - 1
     - hop to the tracker, registered at its input
   * - 2
     - checked against the slot's state, sequence and the epoch, all held in
       flops, and the release registered together with its credit message
   * - 3
     - credit on the tracker's message port, registered in the west queue
   * - 4
     - ``cmsg_valid`` at the pins

The credit thus leaves 4 cycles after the acknowledgement, against the
specification's 6. Acknowledgements never read a macro. A release sends its
credit straight to the message port when the tracker holds a credit-queue
entry, and otherwise marks it pending.

4.2 Loops and bypass
--------------------

Two loops must close in one cycle. The tracker merges a beat's bit into the
bitmap and compares it with the mask in cycle 3, and the lane adds a beat into
the sum of the beat just ahead of it in cycle 5. Bypass selects are
computed a cycle early and registered, which leaves one 2:1 multiplexer in
each loop beside its logic.

The lane samples its sum read at the end of cycle 2 and writes the new sum at
the end of cycle 6. A read therefore misses the writes of the four beats ahead
of it, because a read and a write of one row on the same edge return the old
data. The lane keeps the sums of those four beats with their rows and takes
the newest that matches, or +0 when the tracker marks the beat first.

The tracker samples its bitmap read at the end of cycle 2 and writes the
merged bitmap at the end of cycle 4, and forwards from up to two beats ahead,
keyed by slot and beat. The context read (sequence and captured mask) needs
the same two-deep forwarding, keyed by slot, because the beats after an
opening beat read the context before the opening is written. The slot states
and the 128 row-valid flops are read in cycle 3 and need no forwarding.

4.3 Pseudo-beats
----------------

Replays and resend scans read the macros through the same pipeline as beats.
When an expiry is served, the tracker asks the ingress for four pseudo-beats
(beats 0 to 3 of one slot, of kind replay or scan). The ingress holds
``ctb_ready`` low for the cycles it needs and injects them at the ingress
register with zero data, and they then follow the cycle table. A replay
pseudo-beat makes the lanes round their stored sum without an addition. A scan
pseudo-beat lets the tracker collect each child's missing beats from the four
bitmap rows. Timer expiries are the only source of such bubbles, and the
throughput holds with acknowledgements flowing.

4.4 Added stages
----------------

No stage has been added to the cycle table.


5. Slot protocol
================

The rules of the protocol at the ports are given in *kitale-are interface*,
sections 4 to 6. This section gives how the tracker keeps them.

5.1 Slot state
--------------

The state of each slot is split between flops and the two tracker macros.
``are_trk_slots`` holds in flops the state (FREE, OPEN, COMPLETE, FAILED), the
expected sequence, a 24-bit timer, a credit-pending bit and an
expiry-pending bit. The context macro holds the slot's sequence, the mask
captured at its opening, the parent-ack flag and the replay count. The bitmap
macro holds one row per slot beat with the children that have contributed.

A row-valid flop per slot beat (128 in all) says whether the bitmap row and
the lanes' sums belong to the slot's current use. A row whose flop is clear
reads as an empty bitmap, and its first accepted beat goes to the lanes marked
first, and they add it to +0 and not to the stored sum. A release clears the
slot's four row-valid flops at once and a reset clears all 128. No macro is
cleared by writes.

5.2 Classification and completion
---------------------------------

In cycle 3 ``are_trk_classify`` judges a beat from the merged bitmap, the
context, the slot's state flops and the current configuration, and registers
its decision (accumulate, first, emit) for the lanes. An accepted opening beat
writes the context with the beat's sequence, ``CHILD_MASK``, a parent-ack
flag of 0 and a replay count of 0, and clears the slot's pending credit.
The beat that makes a row's bitmap equal to the captured mask is emitted, and
the slot becomes COMPLETE when all four row bitmaps are full. A beat or
pseudo-beat that will produce no result returns its result entry to the
ingress with a pulse in cycle 4.

5.3 Release and credits
-----------------------

A good acknowledgement makes the slot FREE with the next expected sequence,
clears its row-valid flops, and sends its credit or marks it pending. Pending
credits are sent one per cycle while the tracker holds credit-queue entries.
In each cycle the tracker sends a release credit first, then a ready resend
request, then a pending credit.
The tracker starts with 8 entries for credits and 8 for resend requests, one
per entry of the top's two message queues, and gets one back each time an
entry leaves at the pins.

5.4 Timers and expiries
-----------------------

Each timer counts while its hold condition is false and ``TIMEOUT`` is not
zero. The top registers the two back-pressure conditions for the tracker.
``hold_complete`` is high while ``res_ready`` is low or fewer than four
result entries are free, and ``hold_open`` is high while the ingress holds
``ctb_ready`` low for lack of result entries. An expiry sets the slot's
expiry-pending bit, and ``are_trk_timeout`` serves one pending expiry at a
time.

A FREE expiry only marks a credit pending. An OPEN or COMPLETE expiry asks the
ingress for four pseudo-beats. The first of them reads the slot's context
with the replay count, and the tracker decides in its cycle 3 whether the slot
fails or acts. A slot that fails becomes FAILED and its pseudo-beats produce
nothing. Otherwise the replay pseudo-beats produce four results with the
replay flag, or the scan pseudo-beats produce the resend requests, which are
queued when the four rows have been read. If the slot has changed state before
its first pseudo-beat is classified, the expiry comes to nothing. The replay
count is written back with the first pseudo-beat.

5.5 Software release and epoch
------------------------------

A software release of a FAILED slot arrives as a command from the register
path. The tracker makes the slot FREE with its sequence unchanged, clears its
row-valid flops and marks its credit pending. The replay count returns to 0
when the slot next opens.

The epoch is held in the core with the configuration. The tracker compares it
with each beat and acknowledgement and writes it into each result header and
message. Because it advances at each core reset, peers can tell a restart of
the sequences from a repeat of an old message.


6. Arithmetic
=============

The exact rules are in *kitale-are interface*, section 4.3. Each lane converts
its eight BF16 elements to FP32 in cycle 3 (``are_bf16_to_fp32``), flushing
subnormal inputs to signed zero. Eight ``are_fadd`` adders, one per element,
add in cycle 5. Each adder has a far path for exponent differences above one
and a near path for cancellation, and rounds by computing the sum and the sum
plus one together and selecting one (compound rounding). Infinities and NaNs
are decided beside the adder and override its result. A tiny sum can come
only from the near path, where it is exact, and is flushed there.

The accumulate loop (register, bypass multiplexer, adder, register) is the
longest of the lane and must fit one cycle at SS. It is timed first, on the
lane alone, after synthesis and placement. ``are_fp32_to_bf16`` rounds the new
sum in cycle 6 from the FP32 value, which cannot be subnormal.


7. Storage
==========

The macros are used as the table below gives. Each sits behind a wrapper
(``are_sram_128x64``, ``are_sram_32x46``), and both of its clocks are ``clk``.
Read data changes only after a read, and a read and a write of one row on the
same edge return the old data.

.. list-table::
   :header-rows: 1
   :widths: 18 18 16 48

   * - Level
     - Macro
     - Row
     - Contents
   * - lane ``k``, macro ``m``
     - ``fakeregfile_128x64``
     - slot, beat
     - FP32 sums of elements ``8k+2m`` (bits [31:0]) and ``8k+2m+1``
       (bits [63:32])
   * - tracker
     - ``fakeregfile_128x64``
     - slot, beat
     - arrival bitmap in bits [31:0], bit ``c`` for child ``c``. Bits [63:32]
       are masked off and not written.
   * - tracker
     - ``fakeregfile_32x46``
     - slot
     - sequence [9:0], captured mask [41:10], parent-ack flag [42],
       replay count [45:43]. The flag is written 0 at the opening, because
       the release acts on the state flops.

The row address is ``{slot, beat}`` for the 128-row macros. A lane reads a
row and writes it back at the same address through the separate read and
write ports, which is the in-place organisation of a single dual-port memory
described in *A variable-length FFT/IFFT processor design using
single-memory architecture*, section 2.3, where the read and write addresses
are the same. Here a row can be read again before its write lands, which is
why the lane forwards in-flight sums (section 4.2).


8. Back-pressure and admission
==============================

8.1 Result entries
------------------

A result can wait in three places: the egress output register (1 entry), the
egress skid queue (4 entries of 561 bits, 512 data, 48 header and a flag), and
the lanes' result queues (8 entries of 128 bits each, with the tracker's
8-entry header queue in lockstep). Together they hold 13 results.

The ingress admits a beat or a pseudo-beat only against a free entry. It keeps
one count, which starts at 13, falls by one for each beat or pseudo-beat
that enters, and rises by one for each tracker pulse that returns an entry
and for each result transferred at the pins. ``ctb_ready`` comes from a flop
that is set only when a beat in the next cycle would still find an entry. The
count covers results in the pipeline as well as waiting ones, and no result is
dropped. With ``res_ready`` high a result frees its entry about 10 cycles
after its beat entered, and 13 entries sustain one beat per cycle.

8.2 Egress
----------

The lanes and the tracker push each result into their queues in the same
cycle and pop them on the same registered ``res_take``. ``are_egress`` drives
``res_take`` from a flop. It keeps it high while its free entries (output
register and skid) exceed the results that the lanes have already released
toward it. The egress thus fills before any result waits in a lane queue,
and no lane queue holds more than 8. The skid queue takes the
results that are on their way while ``res_ready`` travels back.

8.3 Message queues
------------------

``are_cmsg`` holds credits and resend requests in two queues of 8 entries.
While both hold entries, it sends a credit and a resend request in turn. At a
short ``TIMEOUT`` the FREE expiries can keep the credit queue from running
empty, and resend requests sent only behind credits would stall the expiry
service. The tracker sends messages against its counts of free entries
(section 5.3), and the queues cannot overflow.


9. Register path and crossings
==============================

``are_apb`` on ``pclk`` decodes the APB accesses, keeps the copies of the
configuration and refuses invalid ``REPLAY_LIMIT`` values. All registers live
in the core. A configuration write, a register read and the two commands
(software release and counter clear) cross into the core by one four-phase
handshake. The request rises, the core loads or serves it and raises its
acknowledge, the request falls, and the acknowledge falls. The next request
waits for the acknowledge to be low. The data of a request and of a read stay
in hold registers without reset while the handshake runs. An APB
write completes when the acknowledge rises. A configuration write loads only
the register written, which keeps the core's other values intact after
``presetn`` alone.

A flop in the core, cleared by the core reset, records that the configuration
has arrived (``cfg_valid``). While it is clear the core asks for a load, and
``are_apb`` answers by advancing its copy of ``EPOCH`` and sending the whole
configuration. The APB side learns of a core reset only from the core's
link-up flag (``core_link_up`` in ``are_cdc_core``), and while the flag is low
it refuses accesses and abandons any handshake under way. The core reset clears
the flag, which crosses to ``pclk`` through the same synchronizer as the
handshake acknowledge. After the reset the flag rises only once the core has
seen the request low.

The crossings are listed below. Each has a bound on its delay and no hold
check, and the multi-bit ones are stable while their handshake samples them.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Signal
     - From, to
     - Crossing
   * - ``rst_n``
     - pin, ``clk``
     - ``are_sync``, then the core reset and a register per partition
   * - link-up flag
     - ``clk``, ``pclk``
     - ``are_sync``, with the acknowledge
   * - ``presetn``
     - pin, ``pclk``
     - ``are_sync``
   * - handshake request
     - ``pclk``, ``clk``
     - ``are_sync``
   * - handshake acknowledge, load request
     - ``clk``, ``pclk``
     - ``are_sync``
   * - request data (configuration, command, address)
     - ``pclk``, ``clk``
     - held from before the request until the acknowledge
   * - read data
     - ``clk``, ``pclk``
     - held from before the acknowledge until the next request


10. Resets, clock gating and scan
=================================

10.1 Resets
-----------

Both resets are asynchronous at the pins and reach the logic as synchronous
resets, because the ASAP7 scan flops have no asynchronous reset. Only control
flops are reset. Wide data registers, queue entries and hold registers are
not, and their contents are not used before a valid bit marks them. What each
reset does alone is given below, and its effect at the ports is given in
*kitale-are interface*, section 8. While a domain is in reset, no port
behind it takes or sends a transfer.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Resets
     - Leaves alone
   * - ``rst_n``
     - After ``are_sync``, the top's core logic, and one cycle later each
       partition through its own register. Slot states, sequences, timers,
       row-valid flops, counters, queues, the admission count, ``cfg_valid``
       and the core side of the handshakes.
     - The APB side and its configuration copies, which reload the core
       when it leaves reset.
   * - ``presetn``
     - After ``are_sync``, ``are_apb``, its configuration copies and the APB
       side of the handshakes.
     - The whole core, its configuration and its traffic.

When the core leaves reset, it asks for the configuration and holds
``ctb_ready`` and ``ack_ready`` low until it has arrived. Then all slots
mark their credits pending and their FREE timers start. After ``presetn`` alone the
APB side waits for the core's acknowledge to fall before its first request, so
an interrupted handshake either completes in the core or does not start, and
the core cannot load a request made up by the reset.

10.2 Clock gating
-----------------

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``are_clock_gate``, with
the test enable tied to ``scan_en``. They gate the pipeline stages on their
valid bits, queue entries on their writes, the slot timers and the APB
registers.

10.3 Scan
---------

The flow replaces the flops with scan flops and stitches the chains by
location. No chain crosses between ``clk`` and ``pclk``, and none ends on the
first stage of a synchronizer. Each partition has ``scan_in[3:0]`` and
``scan_out[3:0]`` in its RTL, with ``scan_out`` tied to 0 until the flow
stitches them. The 25 chains are assigned to the top's scan ports as below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Domain
     - Flops
   * - 0 to 3
     - ``clk``
     - ``u_lane0``
   * - 4 to 7
     - ``clk``
     - ``u_lane1``
   * - 8 to 11
     - ``clk``
     - ``u_lane2``
   * - 12 to 15
     - ``clk``
     - ``u_lane3``
   * - 16 to 19
     - ``clk``
     - ``u_tracker``
   * - 20 to 23
     - ``clk``
     - top core logic
   * - 24
     - ``pclk``
     - ``are_apb``

Chains are shifted at 100 MHz. Their lengths, measured on the final
netlists of run R25, are given in *kitale-are integration notes*, section 9:
718 or 719 flops in a lane's chain, 690 in the tracker's, 1,110 or 1,111 in
the top's and 202 in the APB chain.


11. Floorplan
=============

11.1 Sizes
----------

Each partition starts at 54% utilization, counting cells and macros over its
core area. Until the first synthesis gives cell areas, a cell is taken as
0.12 um² on average, which is about eight sites of 0.054 x 0.27 um. The
``fakeregfile_128x64`` is 8.36 x 33.60 um (280.9 um²) and the
``fakeregfile_32x46`` 6.08 x 16.80 um (102.1 um²). The partition areas follow
as below.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Partition
     - Cells
     - Macros
     - At 54%
     - Chosen
     - Utilization
   * - lane
     - 2,880 um²
     - 1,123.6 um²
     - 7,414 um²
     - 104 x 72 um
     - 53.5%
   * - tracker
     - 2,160 um²
     - 383.0 um²
     - 4,709 um²
     - 66 x 72 um
     - 53.5%

The outline is built from columns, west to east: the ingress strip, a lane
column, a channel, the tracker column, a channel, a lane column and the egress
strip. Each lane column holds two lanes with a channel between them, and a
margin of 4 um at the north and south edges keeps the lanes' outer macros off
the die edge. With lanes and tracker of one height ``h``, strips of 20 um and
channels of 12 um, an outline of exactly 2:1 needs
``19,537 / h = 4h - 24``, which gives ``h`` = 73 um. Taking ``h`` = 72 um, the
lane width 104 um and the tracker width 66 um gives a die of 338 x 164 um
(55,432 um², 2.06:1), as below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Region
     - x (um)
     - Contents
   * - ingress strip
     - 0 to 20
     - ``are_ingress``, ``are_cmsg``, west pins
   * - west lane column
     - 20 to 124
     - ``u_lane0`` (y 88 to 160, MX), ``u_lane2`` (y 4 to 76, R0)
   * - channel
     - 124 to 136
     - top repeaters
   * - tracker column
     - 136 to 202
     - ``u_tracker`` (y 37.6 to 109.6, R0), APB region above it, top region
       below it
   * - channel
     - 202 to 214
     - top repeaters
   * - east lane column
     - 214 to 318
     - ``u_lane1`` (y 88 to 160, MX), ``u_lane3`` (y 4 to 76, R0)
   * - egress strip
     - 318 to 338
     - ``are_egress``, east pins

The channel between the lane rows (y 76 to 88) is also 12 um wide. The
drawing below shows the arrangement.

::

                    north edge: APB, clocks, resets, scan
     +-------+--------------+--+------------+--+--------------+-------+
     |       | u_lane0  MX  |  | APB region |  | u_lane1  MX  |       |
     |       | macros north |  +------------+  | macros north |       |
     | west  +--------------+  |            |  +--------------+ east  |
     | strip                   | u_tracker  |                   strip |
     |       +--------------+  |            |  +--------------+       |
     |       | u_lane2  R0  |  +------------+  | u_lane3  R0  |       |
     |       | macros south |  | top region |  | macros south |       |
     +-------+--------------+--+------------+--+--------------+-------+

The strips are sized by their registers. The egress strip holds the output
register, the skid queue and the acknowledgement register, 2,838 flops, and
the ingress strip the pin register, the ingress register and the message
queues, 1,667 flops. At 0.3645 um² per scan flop and 54%, these need 11.7 um
and 6.9 um of width along the 164 um edge. Both strips are 20 um, which
leaves room for the skid multiplexers, the pin buffers and the repeaters of
the long hops. The partitions cover 34,704 um² (63% of the die), and the
top's cells use the strips, the channels and the regions above and below
the tracker.

11.2 Macros
-----------

Each lane's four macros stand upright on its outer edge, flush with it, in
two pairs. In each pair a macro in MY stands beside one in R0, with their pin
sides facing a shared channel of 15 um that holds the address, write-data and
read-data registers. A pair is 31.72 um wide and the two pairs, abutted at
their pinless sides, 63.44 um. They are centred on the 104 um edge, from
x = 20.3 to 83.7 um in the lane's frame, and reach 33.6 um into the lane.
One lane LEF serves all four instances, placed R0 in the south row and MX in
the north row, and in both rows the macros lie along the die's north or south
edge.

The tracker's two macros stand on its west edge, toward the classification
logic, in MY so that their pins face east. They are stacked from the south
corner, the bitmap macro first. The tracker's west pins lie on the edge above
them, and the tracker is placed so that these pins are level with the channel
between the lane rows. A placement keep-out of 1.08 um (four rows) surrounds
each macro on the sides that face standard cells.

11.3 Pins and layers
--------------------

Partitions route on M1 to M5 and the top's signals up to M7, with M8 and M9
kept for power. Top buses cross the partitions on M6 and M7, and top
repeaters stand only in the strips, the channels and the top regions. The
longest hops, from the ingress strip to the east lanes and from the west lanes
to the egress strip, are about 200 um, inside one cycle.

The west and east edges carry 596 pins each, which over the first cut's
164 um is a pitch of 0.275 um. The pins alternate between M4 and M6, which puts the pins of each layer
0.55 um apart. The north edge carries 136 pins on M5 and M7. Lane data enters on the
lane's west edge and results leave on its east edge. The tracker's decision
and the lanes' queue control sit in the middle of each lane's inner edge, so
all four lanes see the same hop from the tracker. The orders of all pins are
given in *kitale-are integration notes*, section 3.

11.4 As built
-------------

The first synthesis counted 39,939 cells in the lane, 1.66 times its
estimate, mostly in the eight FP32 adders, and 19,003 in the tracker. The
partitions were therefore sized again from their synthesized areas at 54%
utilization, as the flow does. The lane needs 6,117 um² of cells, taps and
macros, which gives a core of 130.3 x 86.9 um, and the tracker 2,992 um², a
core of 63.7 x 86.9 um at the same height. With the 1.08 um core margin,
whole rows and whole sites, the outlines are as given below.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - First cut
     - As built
   * - lane
     - 104 x 72 um
     - 132.462 x 89.1 um
   * - tracker
     - 66 x 72 um
     - 65.88 x 89.1 um
   * - die
     - 338 x 164 um (2.06:1)
     - 394.8 x 198.2 um (1.99:1)

The die follows from the partitions' abstracts by the arrangement of section
11.1, with 20 um strips, channels of at most 12 um and the 4 um margins,
trimmed to whole sites and rows. The channels come out at 11.995 um between
the columns and 11.98 um between the lane rows. Placement snaps each
partition to the top's grid, which moves the placed channel edges by up to
0.03 um. The placed regions are given below, in die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Region
     - x (um)
     - Contents
   * - ingress strip
     - 0 to 20.0
     - ``are_ingress``, ``are_cmsg``, west pins
   * - west lane column
     - 20.0 to 152.5
     - ``u_lane0`` (y 105.1 to 194.2, MX), ``u_lane2`` (y 4.0 to 93.1, R0)
   * - channel
     - 152.5 to 164.5
     - top repeaters
   * - tracker column
     - 164.5 to 230.4
     - ``u_tracker`` (y 37.8 to 126.9, R0), APB region above it, top region
       below it
   * - channel
     - 230.4 to 242.4
     - top repeaters
   * - east lane column
     - 242.4 to 374.8
     - ``u_lane1`` (y 105.1 to 194.2, MX), ``u_lane3`` (y 4.0 to 93.1, R0)
   * - egress strip
     - 374.8 to 394.8
     - ``are_egress``, east pins

The tracker is as tall as the lanes and is not centred on the die. It is
placed so that its west pins, which lie above its macros, are level with the
middle of the channel between the lane rows (y 99.1). The APB region above it
is therefore 71.3 um tall and the top region below it 37.8 um.

Each lane's four macros lie from x = 34.5 to 97.9 um in its frame, centred on
its 132.462 um outer edge, with the 15 um pin channels as in section 11.2. In
the tracker's frame the bitmap macro lies from y = 1.1 to 34.7 um and the
context macro from y = 38.9 to 55.7 um, and the west pins use the edge above
y = 57.7 um. The west and east edges of the die carry their 596 pins at a
pitch of 0.333 um, so the pins of each layer are 0.665 um apart.


12. Clocking
============

``clk`` must reach every flop and SRAM clock pin with an insertion delay of
at most 595 ps at SS, and the skew over all core sinks of all levels, taken
flat, must be at most 100 ps. The plan is given below.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Planned
     - Measured
   * - top trunk, ``clk`` pin to partition clock pins
     - about 300 ps
     - 158 to 260 ps (R10, trial)
   * - partition tree, clock pin to sinks
     - about 250 ps
     - lane 285 ps, tracker 233 ps (R09, R11)
   * - top sinks, balanced to partition sinks
     - about 550 ps
     - 352 to 600 ps (R10, trial)
   * - latest sink (550 ps plus half the in-partition skew)
     - 565 ps
     - 600 ps (R10, trial)

The skew of 100 ps is shared as below.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Share
     - Budget
   * - SRAM clock pins ahead of their flops
     - 20 ps
   * - within a partition
     - 30 ps
   * - between levels
     - 30 ps
   * - margin
     - 20 ps

The SRAM clock pins hang on the register tree and arrive at most 20 ps ahead
of their flops at SS, which helps the macros' 50 ps input hold. Inputs that
still miss hold get delay cells. The trunk enters at the middle of the north
edge, runs down the tracker column and branches in the channels to the lanes'
clock pins in the middle of their inner edges, to the tracker's north edge and
to the strips. The top is balanced against the partitions' views from after
routing, not against abstracts from before it.


13. Power grid and IR drop
==========================

Partitions have M1 and M2 rails and M5 straps, and their supply pins are the
M5 straps. Nothing in a partition lies above M5. The top has rails and M5
straps wherever top cells are placed (both strips, the channels and the
regions above and below the tracker), and an M8 and M9 mesh over the whole
die. Via stacks join M8 to the partitions' M5 straps and to the top's own.

The static IR drop may be at most 3% per rail. Because the drops of the two
levels add, the share is 0.6% inside a partition and 2.4% at the top. At the
TT supply of 0.70 V these are 4.2 mV and 16.8 mV. The split follows the
measured partition drops: the lane's grid with strap pairs at the rail ends
drops 0.341% (run R15) and the tracker's 0.42% (run R11), so 0.6% keeps
about 0.2% of margin in each partition and gives the rest to the top, whose
drop is the larger (3.45% VDD and 3.52% VSS in the trial of run R16). That
drop peaks in the partitions' M5 strap pins, into which the top's IR run
feeds each partition's current, so the straps are 0.312 um wide (0.12 um
before run R20). With them the tracker drops 0.36% (run R20). In the lane
each M2-M5 via stack under a strap has two cuts per via layer (run R21), as
a full stack across a 0.312 um strap closes M3 at every rail that it feeds.
The first split, 1% and 2%, was set before any partition was measured. Each
macro is taken at 1.5 mW, which is 6 mW per lane and 3 mW in the tracker. The
feed points are the assumed bump map in *kitale-are integration notes*,
section 5. The widths and pitches of the straps are set by the grid scripts
and checked against these shares.


14. Protocol model check
========================

The message protocol and the tracker pipeline are model-checked in Murphi
with rumur (``make model``, outside CI). The message model joins two children,
the engine with one slot and the parent by channels that lose, repeat and
delay messages, and treats a message that a state does not expect as an error.
The pipeline model runs the tracker's classify stage one clock edge per rule,
with the bitmap, context and row-valid tables, the two-deep bypasses and only
the stalls of section 4. The results of the runs are given below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20 20

   * - Model
     - Size
     - States
     - Result
   * - ``are_messages``
     - 1 slot, 2 children, 1 beat, sequences modulo 4, 2 epochs, limit 2
     - 10,019,264
     - no error, 157 s
   * - ``are_pipeline``
     - 1 slot, 2 beats, 2 children, sequences modulo 2, limit 2
     - 937,503
     - no error, 27 s

The pipeline model found one fault of the plan (finding P1). A release or a
software clear emptied the row-valid flops but not the bypass stages, so a
dropped duplicate of the old use still in a bypass stage could hand its bitmap
to a beat of the next use that followed within two cycles. That beat then
opened the slot without the first-beat flag, and the lanes added it to the
released sum. A release, a clear and a reset therefore also empty the bypass
stages that hold the slot, and a row-valid clear wins over a bitmap write to
the same row on the same edge. The tracker RTL is built that way.

Both models are cut down to finish within five minutes. A second slot, a second
beat in the message model, changes of ``CHILD_MASK``, back-pressure with its
timer holds, the lanes' sums and the fail decision taken from the context
macro's count are left out. Deadlock freedom is checked as safety only (no
stuck state, no expiry without a lost message), since the liveness proof did
not finish. The model files list the decisions that their writer made where
this specification is silent.


15. RTL freeze and outline
==========================

The RTL is frozen at commit 882da4c. The routed partitions (runs R08 and
R09) called for no change to it, because their last misses are met by repair
on the routed database or by the power grid. The top was then routed on the
routed partitions' views (R13). A later change to ``rtl/`` needs a reason
from a run report, a review row or a failing test, and the commit names it.

The routed top of run R13 asked for one change, made in commit 1ebae45 and
narrowed in the commit that follows it, whose message names the report line
below. The top's clock gates sit near the root of the tree and are clocked
about 230 ps before the registers that the budget of ``res_ready`` counts
from (0.590 ns of the 1.176 ns period), so the port could not reach the
egress skid gates in time.

::

   fail  setup/func/SS: -0.052844 ns (at least 0), res_ready to u_egress.g_skid[1].u_gate_entry.u_icg/ENA; 5 of 10085 endpoints miss

``are_egress`` now writes a skid entry on every arriving result instead of on
a push alone. A result that arrives without a push finds the queue empty, and
the write pointer does not move, so that entry is written again before it is
read. ``res_ready`` then reaches one clock gate, that of the output register,
and the ports see the same cycles as before. Holding the output register by
a multiplexer on its data input instead, as 1ebae45 did, put ``res_ready`` on
537 selects spread over the strip and the middle column, which needed about
435 ps of buffering after its budget, so that part was taken back. The top's
flow places the enable logic of that gate at the port's pin instead.

Two later faults, each found by a test that now stands in the top
testbench, changed the RTL in commit 4411265. ``are_apb`` ignores
``paddr[1:0]``, as the interface's port table says, and the tracker and
``are_cmsg`` let resend requests and credits leave in turn (section 8.3).

The outline was frozen with the RTL. It follows from the partitions' areas
at 54% utilization (section 11.4). The lane needs 6,117 um² of cells, taps
and macros, so its core is 6,117 / 0.54 = 11,328 um², which at the tracker's
height of 86.94 um (322 rows of 0.27 um) is 130.30 um wide. The tracker needs
2,992 um², a core of 5,541 um² and 63.72 um at the same height. With the
1.08 um margin on every side the partitions measure 132.462 x 89.1 um and
65.88 x 89.1 um. The die then takes two lane columns, the tracker column, two
20 um strips and two channels of 11.995 um across, which is 394.794 um, and
two lane rows, the 11.98 um channel between them and the 4 um margins in
height, which is 198.18 um. The goals below are set in each level's sign-off
configuration.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Outline
     - ``die_area_um2`` at most
   * - ``are_lane``
     - 132.462 x 89.1 um
     - 11,802.4
   * - ``are_tracker``
     - 65.88 x 89.1 um
     - 5,870.0
   * - ``are_top``
     - 394.794 x 198.18 um
     - 78,240.3


16. Figures from runs
=====================

The figures below come from the runs recorded in ``runs/`` (run number in
the last column). The lane came out at 1.66 times its estimate, mostly in its
eight FP32 adders, which the throughput target needs, so the outline was
resized from the partitions' areas at 54% utilization (section 11.4).

.. list-table::
   :header-rows: 1
   :widths: 44 18 22 16

   * - Figure
     - Plan
     - Measured
     - Run
   * - lane cells at first synthesis
     - 24,000
     - 39,939
     - R02
   * - tracker cells at first synthesis
     - 18,000
     - 19,003
     - R03
   * - top cells at first synthesis
     - 11,000
     - 13,141
     - R04
   * - lane utilization, floorplan and placed
     - 54%
     - 54.0%, 58.6%
     - R02
   * - tracker utilization, floorplan and placed
     - 54%
     - 54.0%, 54.5%
     - R03
   * - accumulate loop slack at SS, lane placed
     - 0 ps or more
     - +0.1 ps
     - R02
   * - die
     - 338 x 164 um
     - 394.8 x 198.2 um
     - R04
   * - power of the sustained workload
     - 27 mW in macros
     - lane 38.1 mW (24.8 in macros), tracker 17.3 mW (12.4 in macros), estimates
     - R09, R11
   * - static IR drop, partition and top
     - 7 mV, 14 mV
     - lane 7.65 mV, tracker 2.97 mV; top not measured
     - R09, R11
   * - placed and routed cells, lane, tracker, top, whole engine
     - about 125,000 in all (requirements)
     - 54,167, 23,715, 22,441; 262,824
     - R26
   * - static IR drop, lane, tracker, top, worse rail
     - 0.6%, 0.6%, 2.4%
     - 0.355% (2.48 mV), 0.360% (2.52 mV), 2.20% (15.39 mV)
     - R26
   * - power of the sustained workload, whole engine
     - none
     - 180.0 mW, an estimate (register files at 1.5 mW each)
     - R26
   * - skew over all core sinks, SS, TT, FF
     - at most 100 ps
     - 96.9, 91.6, 88.2 ps
     - R26
