=====================
kitale-are interface
=====================

The engine has four streaming ports on the core clock ``clk`` and one APB
port on its own clock ``pclk``. Children send contributions on the west edge
and receive credits and resend requests there. The parent receives results and
sends acknowledgements on the east edge. Software reaches the registers over
APB on the north edge. This document gives everything that can be seen at
these ports and in the registers, which is what the top-level testbench
checks. How the engine produces it is given in *kitale-are specification*.


1. Ports
========

The ports of ``are_top`` are listed below by edge. The delay column is the
part of the period that the outside uses, counted from the mean clock arrival
at the engine's port registers (minimum 0 throughout). In the ``shift``
mode all ports have 5 ns each way. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 8 24 6 7 8 10 37

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Delay
     - Meaning
   * - west
     - ``ctb_valid``
     - in
     - 1
     - clk
     - 530 ps
     - contribution beat valid
   * - west
     - ``ctb_hdr``
     - in
     - 48
     - clk
     - 530 ps
     - contribution header (section 3.1)
   * - west
     - ``ctb_data``
     - in
     - 512
     - clk
     - 530 ps
     - 32 BF16 elements (section 3.2)
   * - west
     - ``ctb_ready``
     - out
     - 1
     - clk
     - 420 ps
     - engine takes a beat in this cycle
   * - west
     - ``cmsg_valid``
     - out
     - 1
     - clk
     - 420 ps
     - child message valid
   * - west
     - ``cmsg_data``
     - out
     - 32
     - clk
     - 420 ps
     - credit or resend request (section 3.5)
   * - west
     - ``cmsg_ready``
     - in
     - 1
     - clk
     - 530 ps
     - crossbar takes the message
   * - east
     - ``res_valid``
     - out
     - 1
     - clk
     - 470 ps
     - result beat valid
   * - east
     - ``res_hdr``
     - out
     - 48
     - clk
     - 470 ps
     - result header (section 3.3)
   * - east
     - ``res_data``
     - out
     - 512
     - clk
     - 470 ps
     - 32 BF16 sums
   * - east
     - ``res_ready``
     - in
     - 1
     - clk
     - 590 ps
     - uplink takes the result
   * - east
     - ``ack_valid``
     - in
     - 1
     - clk
     - 590 ps
     - parent acknowledgement valid
   * - east
     - ``ack_data``
     - in
     - 32
     - clk
     - 590 ps
     - acknowledgement (section 3.4)
   * - east
     - ``ack_ready``
     - out
     - 1
     - clk
     - 470 ps
     - engine takes the acknowledgement
   * - north
     - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - pclk
     - 5 ns
     - APB control
   * - north
     - ``paddr``
     - in
     - 12
     - pclk
     - 5 ns
     - byte address, bits [1:0] ignored
   * - north
     - ``pwdata``
     - in
     - 32
     - pclk
     - 5 ns
     - write data
   * - north
     - ``prdata``
     - out
     - 32
     - pclk
     - 5 ns
     - read data, 0 on writes and errors
   * - north
     - ``pready``, ``pslverr``
     - out
     - 1 each
     - pclk
     - 5 ns
     - access complete, access refused
   * - north
     - ``clk``
     - in
     - 1
     - 
     - 
     - core clock, 1.176 ns
   * - north
     - ``pclk``
     - in
     - 1
     - 
     - 
     - APB clock, 10 ns, asynchronous to ``clk``
   * - north
     - ``rst_n``
     - in
     - 1
     - 
     - 
     - core reset, active low, asynchronous
   * - north
     - ``presetn``
     - in
     - 1
     - 
     - 
     - APB reset, active low, asynchronous
   * - north
     - ``scan_en``
     - in
     - 1
     - 
     - 5 ns
     - 0 in ``func``, 1 in ``shift``
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 25 each
     - clk, pclk
     - 5 ns
     - scan chains (chain 24 on ``pclk``)

The scan chains are assigned as *kitale-are specification*, section 10,
describes. With ``scan_en`` high the engine does nothing functional, and a core
and an APB reset must follow before traffic.


2. Transfers
============

A beat, result or message is transferred on a rising edge of ``clk`` at which
its valid and ready are both high. The rules below hold on all four streaming
ports.

* ``ctb_ready`` and ``ack_ready`` come from flops and do not depend on
  ``ctb_valid`` or ``ack_valid`` in the same cycle. A sender may raise and drop
  its valid at will, and the engine takes only what is transferred.
* Once ``res_valid`` or ``cmsg_valid`` is high, it stays high with its data
  unchanged until the transfer. A core reset is the one exception, because it
  drops both without a transfer.
* ``res_ready`` and ``cmsg_ready`` may depend on the valid that they answer.

``ctb_ready`` is low while the core is in reset, until the configuration has
been loaded after a core reset (section 7.4), in a cycle in which a beat could
not be given a result entry, and in the cycles in which the engine injects
pseudo-beats after a timer expiry. With ``res_ready`` high and no timer
expiring, ``ctb_ready`` stays high once the configuration is
loaded, and the engine takes one beat per cycle.

``ack_ready`` is low only while the core is in reset and until the
configuration has been loaded. Otherwise acknowledgements are not
back-pressured.

Results leave in the order in which the beats and pseudo-beats that produced
them were transferred or injected. While credits and resend requests both wait
for the port, they leave in turn, one of each.


3. Message formats
==================

All messages carry a 4-bit epoch. The engine's current epoch is the value of
the ``EPOCH`` register, and it advances by one at the end of each core reset,
which lets peers tell a restart from a repeat.

3.1 Contribution header
-----------------------

The fields of ``ctb_hdr`` are given below. A beat whose reserved bits are not
all zero is malformed.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - slot
     - [4:0]
     - slot 0 to 31
   * - beat
     - [6:5]
     - beat 0 to 3 of the slot
   * - child
     - [11:7]
     - sending child 0 to 31
   * - seq
     - [21:12]
     - sequence of the slot's use, modulo 1024
   * - epoch
     - [25:22]
     - sender's epoch
   * - reserved
     - [47:26]
     - must be zero

3.2 Element data
----------------

``ctb_data`` and ``res_data`` hold 32 BF16 elements. Element ``i`` is in bits
``[16i+15:16i]``. Lane ``k`` of the engine takes elements ``8k`` to ``8k+7``,
which are bits ``[128k+127:128k]``. Elements are summed separately.

3.3 Result header
-----------------

The fields of ``res_hdr`` are given below. Bits that are not listed are zero.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - slot
     - [4:0]
     - slot of the result
   * - beat
     - [6:5]
     - beat of the result
   * - child
     - [11:7]
     - always 0
   * - seq
     - [21:12]
     - sequence of the slot's use
   * - replay
     - [22]
     - 1 for a replayed result
   * - replay count
     - [25:23]
     - 0 for a first result, else the slot's replay count after the expiry
       that caused the replay
   * - epoch
     - [29:26]
     - engine's current epoch
   * - zero
     - [47:30]
     - always 0

3.4 Acknowledgement
-------------------

The fields of ``ack_data`` are given below. An acknowledgement with any of bits
[31:19] set is bad.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - slot
     - [4:0]
     - slot that the parent has taken
   * - seq
     - [14:5]
     - sequence that the parent has taken
   * - epoch
     - [18:15]
     - parent's epoch
   * - zero
     - [31:19]
     - must be zero

3.5 Child message
-----------------

The fields of ``cmsg_data`` are given below. Bits that are not listed are zero.
Kinds 0 and 3 are not used.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - kind
     - [1:0]
     - 1 credit, 2 resend request
   * - slot
     - [6:2]
     - slot
   * - seq
     - [16:7]
     - for a credit, the sequence that the slot takes next, and for a resend
       request, the sequence that is still missing
   * - child
     - [21:17]
     - child asked to resend, 0 in a credit
   * - beat mask
     - [25:22]
     - bit ``b`` set when beat ``b`` is missing, 0 in a credit
   * - epoch
     - [29:26]
     - engine's current epoch
   * - zero
     - [31:30]
     - always 0

A credit states that the slot is free for the named sequence, so a repeated
credit is harmless. A resend request for a slot and sequence also grants the
credit for that sequence to the child that it names.


4. Contributions and results
============================

4.1 Slot states
---------------

Each slot is in one of four states, which ``STATE_LO`` and ``STATE_HI`` report
with the codes below. After a core reset all slots are FREE, expect sequence 0
and have a credit to send.

.. list-table::
   :header-rows: 1
   :widths: 15 8 77

   * - State
     - Code
     - Meaning
   * - FREE
     - 0
     - waits for the first beat of its expected sequence
   * - OPEN
     - 1
     - collects beats, with the child mask captured at its opening
   * - COMPLETE
     - 2
     - all four beats complete, sums held for replay until the parent's
       acknowledgement
   * - FAILED
     - 3
     - replay limit reached, waits for software

4.2 Classification
------------------

Each transferred beat has one outcome, and each outcome counts one
event in the counter of its name. The checks are made in the order of the
table below, and the first that applies decides. In the table, seq and child
are the beat's header fields. The mask is ``CHILD_MASK`` for a FREE slot and
the mask captured at the opening for an OPEN one.

.. list-table::
   :header-rows: 1
   :widths: 35 20 45

   * - Condition
     - Outcome
     - Effect
   * - reserved header bits not zero
     - MALFORMED
     - dropped
   * - epoch differs from the current epoch
     - STALE
     - dropped
   * - slot FAILED
     - STALE
     - dropped
   * - slot FREE, seq not the expected sequence
     - STALE
     - dropped
   * - slot FREE, child not in ``CHILD_MASK``
     - STRAY
     - dropped, slot stays FREE
   * - slot FREE, otherwise
     - ACCEPTED
     - slot opens with seq, captures ``CHILD_MASK``, replay count 0, and the
       beat is added to +0
   * - slot OPEN, seq not the slot's
     - STALE
     - dropped
   * - slot OPEN, child not in the captured mask
     - STRAY
     - dropped
   * - slot OPEN, child already counted for this beat
     - DUPLICATE
     - dropped
   * - slot OPEN, otherwise
     - ACCEPTED
     - added into the beat's sum
   * - slot COMPLETE, seq is the slot's
     - DUPLICATE
     - dropped
   * - slot COMPLETE, otherwise
     - STALE
     - dropped

A dropped beat changes no sum, bitmap or state. An accepted beat that makes
the set of children counted for its beat equal to the captured mask completes
that beat, and the beat's sum leaves at once as a result with the replay flag
0, which counts one ``RESULTS`` event. When all four beats of a slot are
complete, the slot is COMPLETE. The four results of a slot leave in the order
in which their beats complete.

Once a slot is open, ``CHILD_MASK`` can change without effect on it. The mask
captured at the opening decides for all later beats of that use, including
beats transferred in the cycles right after the opening beat.

4.3 Result values
-----------------

Each element of a slot beat has an FP32 sum. The first accepted beat of a
slot beat is added to +0, and each later accepted beat is added to the sum in
transfer order. The rules below make the result bit-exact.

* A BF16 element becomes FP32 by appending 16 zero bits. A subnormal BF16
  element becomes a zero of the same sign.
* The addition is IEEE 754 binary32 addition with rounding to nearest, ties to
  even. A sum whose magnitude is below 2^-126 becomes a zero of the same sign.
  Such a sum is always exact and needs no rounding.
* A NaN operand, or the sum of two infinities of opposite sign, gives the
  quiet NaN 0x7FC00000. A sum too large for FP32 gives an infinity of its sign.
* An exact zero from operands of opposite sign is +0, and -0 plus -0 is -0.
  Because the first beat is added to +0, a single contribution of -0 or of a
  negative subnormal gives +0.
* The result rounds the FP32 sum to BF16 to nearest, ties to even. A NaN gives
  0x7FC0, and a value that rounds beyond the largest finite BF16 gives an
  infinity of its sign.
* A replay sends the stored FP32 sum rounded in the same way, and its data is
  identical to the first result of that beat.


5. Acknowledgements and credits
===============================

5.1 Acknowledgements
--------------------

Each transferred acknowledgement counts one ``ACKS`` event. It is good when
its zero bits are zero, its epoch is the current epoch, its slot is COMPLETE
and its sequence is the slot's. A good acknowledgement releases the slot, which
becomes FREE, expects the next sequence (plus one, modulo 1024), forgets its
bitmaps and sums, and has a credit to send. Any other acknowledgement is
dropped and counts one ``BAD_ACKS`` event.

5.2 Credits
-----------

A slot with a credit to send queues one credit message with its slot, its
expected sequence and the current epoch. Each credit sent counts one
``CREDITS`` event. A slot gets a credit to send when any of these happens:

* a good acknowledgement releases it,
* its FREE timer expires,
* the configuration has been loaded after a core reset (all 32 slots),
* software clears it from FAILED.

A credit that the core still holds when its slot opens is not sent. Credits
already queued for the port still leave, however long ``cmsg_ready`` is low.
Credits of several slots that wait together leave in any order.

5.3 Resend requests
-------------------

A resend request names one child of the captured mask that is missing at least
one beat of an OPEN slot, with those beats in its beat mask and the slot's
sequence. Each request sent counts one ``RESENDS`` event. The requests of one
expiry leave in any order of children.


6. Timers, replays and failure
==============================

Each slot has a timer that counts core cycles while ``TIMEOUT`` is not zero.
The timer starts when the slot enters its state, at the end of a core reset,
and again each time an expiry of the slot has been served. It expires when it
has counted ``TIMEOUT`` cycles. It does not count in a cycle in which it is
held, as the table below gives. Back-pressure alone therefore cannot fail a
slot.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - State
     - Action at expiry
     - Timer held while
   * - FREE
     - the slot gets a credit to send (no replay count, no ``TIMEOUTS``)
     - the credit queue is full
   * - OPEN
     - one resend request per child that is missing a beat
     - the resend queue is full or a resend scan is in progress, or
       ``ctb_ready`` is low for lack of result entries
   * - COMPLETE
     - all four beats are replayed, beats 0 to 3 in order, with the replay
       flag 1
     - ``res_ready`` is low or fewer than four result entries are free
   * - FAILED
     - none
     - always

An expiry of an OPEN or COMPLETE slot counts one ``TIMEOUTS`` event and raises
the slot's replay count by one. When the new count is at least
``REPLAY_LIMIT``, the slot becomes FAILED instead of acting. A slot thus acts on
at most ``REPLAY_LIMIT`` minus one expiries of one use. A FAILED slot sets its
bit in ``FAILED`` and sends nothing.

Expiries are served one at a time, in any order. If the slot changes state
before its expiry is served, the expiry is dropped and counts nothing. When no
output is back-pressured and no other expiry is waiting, the first result or
message of an expiry reaches the pins between ``TIMEOUT`` and ``TIMEOUT`` + 40
cycles after the event that started the timer (a transfer, a register write
or the load of the configuration after a core reset). Each replayed beat counts
one ``REPLAYS`` event and no ``RESULTS`` event.

Software releases a FAILED slot by writing 1 to its bit in ``FAILED``. The slot
becomes FREE and still expects the sequence that failed. Its bitmaps and sums
are forgotten, its replay count is 0, and it has a credit to send. The
children then send that sequence again. A write of 1 for a slot that is not
FAILED does nothing.


7. Registers
============

7.1 Register map
----------------

The registers are 32 bits wide and all of them live in the core. The
map is given below. Offsets not listed read 0 and ignore writes, without an
error, and writes to read-only registers are ignored in the same way.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 18 48

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x00
     - ``CTRL``
     - RW
     - 0
     - [0] reserved, reads 0, write ignored. [1] ``COUNTER_CLEAR``, writing 1
       clears all counters, reads 0.
   * - 0x04
     - ``CHILD_MASK``
     - RW
     - 0
     - [31:0] bit ``c`` admits child ``c`` to slots that open later
   * - 0x08
     - ``TIMEOUT``
     - RW
     - 0x010000
     - [23:0] timer period in core cycles (77 us at reset), 0 stops all
       timers
   * - 0x0C
     - ``REPLAY_LIMIT``
     - RW
     - 3
     - [2:0] 1 to 7. A write of 0 or of 8 or more is refused with
       ``pslverr`` and the value is kept.
   * - 0x10
     - ``EPOCH``
     - RW
     - 0
     - [3:0] current epoch, advances by one (modulo 16) at the end of each
       core reset, before the configuration is loaded. A reset that begins
       again within 2 ``pclk`` cycles of its end may advance it once for both
       ends.
   * - 0x20
     - ``STATE_LO``
     - RO
     - 0
     - state code of slot ``s`` (0 to 15) in [2s+1:2s]
   * - 0x24
     - ``STATE_HI``
     - RO
     - 0
     - state code of slot ``s`` (16 to 31) in [2s-31:2s-32]
   * - 0x28
     - ``FAILED``
     - RW1C
     - 0
     - [31:0] bit ``s`` set while slot ``s`` is FAILED, write 1 to release
   * - 0x40 to 0x6C
     - counters
     - RO
     - 0
     - 32-bit event counts, wrapping (section 7.2)

Bits of a register that are not listed read 0 and ignore writes. A write to
``TIMEOUT`` takes effect for running timers at once, and a timer that has
already counted the new value or more expires in the next cycle. A write to
``REPLAY_LIMIT`` applies from the next expiry. A write to ``EPOCH`` changes the
current epoch of the running core at once. The beats and acknowledgements
that peers send for open and complete slots then become stale. Software should
write ``EPOCH`` only while no slot is OPEN or COMPLETE.

With the reset value of ``CHILD_MASK`` no slot can open. Software writes it
before traffic starts. The engine sends its first credits before that, and
repeats them at each FREE expiry.

7.2 Counters
------------

The counters are listed below. Beats and acknowledgements are counted within 5
cycles of their transfer at the pins. Results, replays, credits and resend
requests are counted when the core produces them, which can be long before
their transfer while the port is stalled.

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Offset
     - Name
     - Counts
   * - 0x40
     - ``ACCEPTED``
     - beats added into a sum
   * - 0x44
     - ``DUPLICATE``
     - beats dropped as duplicates
   * - 0x48
     - ``STALE``
     - beats dropped for epoch, sequence or a FAILED slot
   * - 0x4C
     - ``STRAY``
     - beats dropped from children outside the mask
   * - 0x50
     - ``MALFORMED``
     - beats dropped for reserved header bits
   * - 0x54
     - ``RESULTS``
     - first result beats (replay flag 0)
   * - 0x58
     - ``REPLAYS``
     - replayed result beats (four per replay, fewer when an acknowledgement
       cuts it short)
   * - 0x5C
     - ``RESENDS``
     - resend requests sent
   * - 0x60
     - ``CREDITS``
     - credits sent
   * - 0x64
     - ``ACKS``
     - acknowledgements transferred, good and bad
   * - 0x68
     - ``BAD_ACKS``
     - acknowledgements dropped
   * - 0x6C
     - ``TIMEOUTS``
     - expiries of OPEN and COMPLETE slots

7.3 Access
----------

The port follows APB3 with wait states. An access to a defined register of the
core goes through a four-phase handshake into the core domain, and ``pready``
rises when the core has acknowledged it. Outside a core reset and the loading
that follows it, such an access completes within 16 ``pclk`` cycles of its
first access cycle, typically in about 7. Accesses that do not reach the core
complete in their first access cycle. These are accesses to undefined
offsets, writes to read-only registers, reads of ``CTRL`` and writes to
``CTRL`` with ``COUNTER_CLEAR`` at 0. A refused ``REPLAY_LIMIT`` write
completes in its first access cycle with ``pslverr``.

``CHILD_MASK``, ``TIMEOUT``, ``REPLAY_LIMIT`` and ``EPOCH`` form the
configuration. The APB side keeps a copy of each. A configuration write updates
its copy and loads that register alone into the core, and all four are loaded
together when the core leaves reset. A read of a configuration
register returns the value that the core holds. A counter read returns the
counter's value at the moment the core serves the read.

7.4 Resets seen at the registers
--------------------------------

While the core is in reset, APB accesses to any offset complete with
``pslverr`` in their third access cycle and change nothing. The APB side sees the core reset through a
synchronizer. An access that starts within 3 ``pclk`` cycles of either
edge of ``rst_n``, or is still under way when it falls, may see either side of
it, and is then either refused
without effect or carried out in full. A write that completed without error is
not lost, because the core gets it again when the configuration is loaded
after the reset.

When the core leaves reset, ``EPOCH`` advances by one and the whole
configuration is loaded into the core. ``ctb_ready`` and ``ack_ready`` stay low
until the load has arrived, which takes at most 16 ``pclk`` cycles after
``rst_n`` rises while ``presetn`` is high. An access that starts after the
APB side has seen the end of the reset waits for the load and is then carried
out. After a joint reset of both domains the first epoch is therefore 1.

``presetn`` alone resets only the APB side. The core keeps its configuration,
its slots, its counters and its traffic. The APB copies of the configuration
return to their reset values, while reads still return the core's values.
Software must write all four configuration registers again before the next
core reset, because the load at the end of that reset copies the APB side's
values into the core. Each write changes only its own register in the core,
and the rewrite can be made with traffic running, using the values read back.
``EPOCH`` in particular must be restored, or the epoch after the next core
reset can repeat the one in use.

From the third rising edge of ``pclk`` after ``presetn`` falls until it
rises, ``pready``, ``pslverr`` and ``prdata`` are 0 and no access is taken. A write or command whose handshake was under way when
``presetn`` fell takes effect in the core completely or not at all. The first
access after ``presetn`` waits until the core has finished that handshake.


8. Resets
=========

``rst_n`` and ``presetn`` are asynchronous inputs that the engine
synchronizes. ``clk`` and ``pclk`` must both run during either reset.
``rst_n`` must stay low for at least 8 ``clk`` cycles and 4 ``pclk`` cycles,
and ``presetn`` for at least 4 ``pclk`` cycles. No port takes or sends a
transfer while the logic behind it is in reset.

The effect of each reset alone at the ports is given below.

.. list-table::
   :header-rows: 1
   :widths: 15 42 43

   * - Reset
     - During the reset
     - After the reset
   * - ``rst_n``
     - From the fourth rising edge of ``clk`` after ``rst_n`` falls,
       ``ctb_ready``, ``ack_ready``, ``res_valid`` and ``cmsg_valid`` are low,
       so no transfer takes place after that edge. Beats, results, messages and acknowledgements in flight are lost. All
       slots are FREE with sequence 0, and ``FAILED`` and the counters are 0. APB
       accesses are refused (section 7.4).
     - ``EPOCH`` advances and the configuration is loaded. ``ctb_ready`` and
       ``ack_ready`` then rise, and each slot sends one credit for sequence 0
       in the new epoch.
   * - ``presetn``
     - The APB port is idle (section 7.4). The four streaming ports carry on
       without any change.
     - Accesses are carried out as usual. The APB copies of the configuration
       hold reset values until software writes them.

Beats, results and acknowledgements that carry the epoch from before a core
reset are stale afterwards, and the engine's messages carry the new epoch.

Delivery across a core reset is at most once. A result or message that was
transferred before the reset is never sent again, either as itself or as a
replay, and one that had not been transferred when the reset took hold is
lost with the sums and bitmaps behind it. Slots that were OPEN or COMPLETE
start again as FREE at sequence 0 in the new epoch, and the children drop
what they hold of the old epoch (section 10), so the data of an interrupted
sequence is not reduced again.


9. Requests that meet
=====================

The table below gives the outcome of each case in which requests meet on one
slot, one register or one queue. Cycle numbers count transfers at the pins.
Where an outcome depends on an order that the ports do not fix, the table says
that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Beats of several children to one slot beat, back to back or at any
       spacing
     - Each is classified with all earlier beats of that slot beat already
       counted, and the accepted ones are added in transfer order. The beat
       that completes the slot beat produces the result, which includes all
       accepted beats before it.
   * - The same child twice to one slot beat, in consecutive cycles
     - The first is ACCEPTED, the second DUPLICATE.
   * - Beats of an OPEN slot after its slot beat has completed
     - DUPLICATE for a child in the captured mask, STRAY otherwise. No second
       result leaves.
   * - An opening beat followed by beats of the same slot in the next cycles
     - The later beats, of any beat number, see the slot OPEN with the
       opening beat's sequence and captured mask, even if ``CHILD_MASK``
       changes meanwhile.
   * - Two children send the expected sequence to a FREE slot in consecutive
       cycles
     - The first opens the slot and the second is judged against the OPEN
       slot.
   * - The first beat to a FREE slot is dropped, a valid one follows
     - The slot stays FREE after the first and the second opens it.
   * - Acknowledgement and timer expiry of one COMPLETE slot in the same cycle
     - The acknowledgement wins. The slot is released, the expiry is dropped,
       and nothing is replayed or counted for it.
   * - Acknowledgement while a replay of the slot is under way
     - Replay beats injected before the release still leave, and later ones do
       not. The parent can see up to four replay beats of a sequence that it
       has acknowledged.
   * - Acknowledgement in cycle ``a`` and a beat of the next sequence for the
       same slot
     - A beat transferred in cycle ``a`` or later sees the slot FREE and can
       open it. A beat transferred before cycle ``a`` sees it COMPLETE and is
       STALE (a beat of the old sequence is DUPLICATE).
   * - Acknowledgement in cycle ``a`` for a slot whose completing beat was
       transferred in cycle ``c``
     - The acknowledgement is good only if ``a`` is at least ``c`` + 2.
       Earlier it sees the slot OPEN and is bad.
   * - Two acknowledgements for one slot and sequence
     - The first releases the slot and the second is bad.
   * - Replay and a contribution to the same slot
     - Pseudo-beats take cycles in which ``ctb_ready`` is low, and never
       share a cycle with a beat. A beat to a COMPLETE slot is DUPLICATE or
       STALE and changes no sum. Replays therefore repeat the first results
       bit for bit.
   * - Resend scan and a contribution to the same slot
     - A beat transferred before the scan is seen by it. A beat after it may
       still be asked for, and if resent it is DUPLICATE.
   * - Completion and OPEN expiry of one slot in the same cycle
     - The completion wins and the expiry is dropped.
   * - Opening beat and FREE expiry of one slot in the same cycle
     - The opening wins, the expiry is dropped and no credit is sent.
   * - Opening beat and a credit of the same slot that is still waiting
     - A credit still held by the core when it handles the beat is not sent.
       One already queued leaves, however late, and names the sequence that
       the beat carries, which is harmless (section 3.5).
   * - Expiries of several slots together
     - Served one at a time, in free order.
   * - Credits and resend requests waiting together
     - They leave in turn, one of each. Among credits, and among the requests
       of one expiry, the order is free.
   * - Configuration write and an opening beat
     - The opening captures the mask that the core holds when it handles the
       beat. The order is free for beats near the write's completion, and
       beats transferred after ``pready`` see the new value.
   * - Software release of a FAILED slot and a beat to it
     - A beat handled before the release is STALE, one after it can open the
       slot. The order is free for beats near the write's completion.
   * - Counter clear and a counted event in the same core cycle
     - The event is not counted.
   * - Counter read and counted events
     - The order is free. The read returns the count when the core serves it.
   * - APB write during a core reset
     - Refused with ``pslverr``, nothing changes. Within 3 ``pclk`` cycles of
       an edge of ``rst_n`` the write is either refused or carried out in full
       and then kept through the reset (section 7.4).
   * - ``presetn`` alone during a handshake
     - The interrupted write or command takes effect in full or not at all.
       The core keeps its configuration, whatever number of writes came
       before. The next access waits for the handshake to finish.
   * - Core reset with results or messages waiting
     - They are dropped, and ``res_valid`` and ``cmsg_valid`` fall without a
       transfer.
   * - A beat in the first cycle in which ``ctb_ready`` is high after a core
       reset
     - Classified as usual. With the new epoch and sequence 0, from a child
       in ``CHILD_MASK``, it opens its slot.
   * - An APB access in the first ``pclk`` cycle after either reset ends
     - After ``presetn``, carried out as usual once any interrupted handshake
       has finished. After ``rst_n``, refused or carried out after the load,
       as section 7.4 gives.


10. Peers
=========

The engine recovers from lost and repeated messages when children and parent
behave as below. The testbench models them this way.

* A child sends the four beats of a slot's sequence when it receives a credit
  for that sequence, and the beats named in a resend request when it receives
  one. It keeps the data of a sequence until it receives a credit for a later
  sequence of the same slot in the same epoch.
* A child that receives a credit for a sequence that it has already sent may
  send it again. The engine drops the repeats.
* The parent sends one acknowledgement with the slot, sequence and epoch when
  it holds all four beats of a sequence. It acknowledges again whenever it
  receives a replay or a repeat of a sequence that it has taken, and treats
  the data as a duplicate.
* A peer that receives a message with an epoch other than its own takes the
  new epoch, drops what it holds of the old one and follows the credits of the
  new one, which restart at sequence 0.


11. Rates and latencies
=======================

The limits below are the specification's. The testbench prints each figure
from its measurement.

.. list-table::
   :header-rows: 1
   :widths: 25 12 13 50

   * - Figure
     - Limit
     - Design
     - Measured as
   * - ``ingress_gbps``
     - at least 435
     - 435.4
     - element bits transferred at ``ctb`` divided by the duration of a
       sustained run with ``res_ready`` and ``cmsg_ready`` high, acks flowing
       and no expiry, in Gb/s
   * - ``result_latency_cycles``
     - at most 15
     - 8
     - cycles from the transfer of the beat that completes a slot beat to the
       first cycle with ``res_valid`` high for its result, with no other
       result ahead of it
   * - ``credit_latency_cycles``
     - at most 6
     - 4
     - cycles from the transfer of a good acknowledgement to the first cycle
       with ``cmsg_valid`` high for its credit, with no other message waiting
