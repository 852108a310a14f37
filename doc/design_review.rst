=========================
kitale-are design review
=========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it. Each
finding below comes with the case that fails, its severity, the fix taken into
*kitale-are specification* or the reason for none, and the test or run that
must show the fix. A later change to the architecture gets the same review and
adds its rows here.


1. Review of the plan
=====================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 37 12 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A reused slot sees its old bitmaps and sums. After slot 5 completes
       with mask 0xF and is released, beat 1 of the next sequence reads the
       full old row and is dropped as a duplicate, the resend scan finds
       nothing missing, the slot fails, and beat 0 adds to the old sum. After
       reset the rows are unknown, and clearing them by writes would cost
       bandwidth.
     - breaks function
     - 128 row-valid flops, cleared at release and reset. A clear row reads
       empty and its first beat is added to +0.
     - bench run reusing each slot at least twice with new data and masks,
       four-state reset run, pipeline model
   * - R2
     - The context read had no forwarding. Beats 1 and 2 after the opening
       beat of slot 9 read the context before the opening is written, get the
       old mask, and a beat completes with one child and again later.
     - breaks function
     - two-deep context forwarding keyed by slot
     - bench run with beats 0 to 3 back to back to a new slot whose mask has
       changed, pipeline model
   * - R3
     - When ``res_ready`` falls the output register is overwritten, and two
       or three more results are already past the lane queues.
     - breaks function
     - four-entry skid queue in the east strip, lane queues behind it, and
       admission against one count of free result entries
     - bench runs with ``res_ready`` low for one cycle and for long stretches
       under single-child traffic, with a check that no result is lost or
       repeated
   * - R4
     - With ``res_ready`` low longer than ``TIMEOUT``, COMPLETE slots replay
       into entries that nobody reserved and count replays until healthy
       slots fail.
     - breaks function
     - timers hold while the output that their expiry needs is back-pressured,
       and pseudo-beats are admitted against the same count
     - bench run with ``res_ready`` and ``cmsg_ready`` low for several
       timeouts, with no FAILED slot and no lost result
   * - R5
     - One lost credit leaves a FREE slot closed for good, and a core reset
       alone resets sequences that the children still hold.
     - breaks function, misses the reset-alone requirement
     - credits repeat at each FREE expiry, and all slots send a credit when
       the core leaves reset
     - bench runs with a dropped credit and a core reset alone in mid-traffic,
       message model
   * - R6
     - A core reset alone left the core's configuration out of step with the
       APB side, and a write at the start of a core reset returned OKAY while
       its transfer into the core was lost.
     - misses a requirement
     - full configuration load when the core leaves reset with ``ctb_ready``
       low until it arrives, writes complete on the core's acknowledge, and
       accesses during a core reset end with ``pslverr``
     - bench runs with a core reset after an even number of ``CHILD_MASK``
       writes and with a write racing the core reset
   * - R7
     - ``REPLAY_LIMIT`` was wider than the 3-bit replay count, so at 8 or
       more the equality never held and a dead peer was replayed forever.
     - breaks function
     - ``REPLAY_LIMIT`` of 3 bits (1 to 7), other writes refused, failure at a
       count of at least the limit
     - bench run with limits 1 and 7 and a refused write of 8
   * - R8
     - An opening beat skipped the mask check. A beat from child 6 opens a
       slot whose mask is 0x0F, the bitmap cannot equal the mask, and the
       slot fails.
     - breaks function
     - a slot opens only from a child in ``CHILD_MASK``, otherwise the beat is
       STRAY and the slot stays FREE
     - bench run with an opening beat from a child outside the mask
   * - R9
     - The result header reached the egress a cycle before its data, and each
       result carried the next one's header.
     - breaks function
     - header sent in cycle 7 from the tracker's header queue and registered
       with the data
     - header checked against data for each result of the sustained run
   * - R10
     - The top grid covered the strips only, while top cells also stand in the
       channels and the APB region, whose supplies stayed open.
     - breaks function
     - rails and M5 straps wherever top cells are placed, joined to M8
     - CI flow check for unconnected supplies, sign-off grid check of the top
   * - R11
     - An SRAM clock advance of 50 ps took half the skew budget, and with the
       trees' spread and the gap between abstract and routed latency the
       flat skew passed 100 ps.
     - misses a requirement
     - advance of at most 20 ps at SS with delay cells for the rest, skew
       shared 20, 30, 30 and 20 ps, top balanced against routed views
     - flat clock report over all sinks, per partition and per macro
   * - R12
     - The lane macros and pins could not be placed as drawn. Rotated macros
       need 134 um on a 104 um edge, abutted upright ones cover each other's
       pins, and one LEF cannot face the tracker from both columns.
     - risks closure
     - upright macros in mirrored pairs around a 15 um pin channel (63 um of
       edge), and decision pins in the middle of the lane's inner edge
     - floorplan picture and the CI floorplan check (orientation, keep-outs,
       pin sides)

The review also recomputed the die at 54% (about 338 x 164 um), the pins on
each side edge, the 200 um hops at SS, the tracker's one-cycle loop after the
macro's read delay, the forwarding depths, both fixed latencies and the
throughput, and found them to hold. The accumulate loop at SS, the SLVT share
and the top's IR drop could not be settled by reading and are left to the
runs.


2. Second review
================

A second reading of the plan found the cases below. Each is settled in
*kitale-are specification* and *kitale-are interface*.

.. list-table::
   :header-rows: 1
   :widths: 5 37 12 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - With ``res_ready`` held low for 40,000 cycles, ``TIMEOUT`` 10,000 and
       ``REPLAY_LIMIT`` 3, the result entries fill and ``ctb_ready`` falls, so
       the missing child's beats wait at the port. The OPEN timer keeps
       running because the message queue is free, and the slot fails after
       three expiries although no message was lost.
     - breaks function
     - OPEN timers also hold while ``ctb_ready`` is low for lack of result
       entries
     - bench run with ``res_ready`` low for longer than ``TIMEOUT`` times
       ``REPLAY_LIMIT`` while a slot waits for a child
   * - S2
     - Child 1 loses the credit for sequence 8 of slot 3, child 0 opens the
       slot, and the credit is no longer repeated. Child 1 then gets only
       resend requests and, obeying credits, does not send, and the slot fails.
     - breaks function
     - a resend request for a slot and sequence also grants the credit for
       that sequence
     - bench run dropping one child's credit after another child has opened
       the slot, message model
   * - S3
     - After a core reset alone, slot 3 expects sequence 0 again while the
       parent has already taken 0. A new reduction sent as 0 is taken by the
       parent as a repeat, acknowledged and discarded, and the sum is lost
       without an error.
     - breaks function
     - a 4-bit epoch in all messages, advanced at each core reset. Beats
       and acknowledgements of another epoch are stale.
     - bench run with a core reset alone after slots have completed, checking
       epochs and that each new sum reaches the parent
   * - S4
     - A toggle handshake made ``presetn`` alone write stale data into the
       running core after an odd number of earlier writes and not after an
       even number, and nothing said whether the core keeps its
       configuration.
     - misses a requirement
     - four-phase handshake that waits for the acknowledge to fall before
       each request. The core keeps its configuration after ``presetn``
       alone.
     - bench runs with ``presetn`` alone after odd and even numbers of
       writes and in the middle of a write
   * - S5
     - Software clearing a FAILED slot left its next sequence open. Advancing
       it would make the children discard a reduction that the parent never
       received.
     - breaks function
     - the slot becomes FREE with the failed sequence still expected, its rows
       cleared and a credit for that sequence sent
     - bench run that fails a slot, releases it by software and checks the
       credit and the resent reduction
   * - P1
     - Found by the pipeline model. Slot 5 completes, a duplicate of its
       beat 0 is dropped, and the ack releases the slot. A beat of the next
       use for the same row, two cycles behind the duplicate, takes the
       duplicate's bitmap from the bypass instead of the empty row, opens the
       slot without the first-beat flag and is added to the old sum.
     - breaks function
     - a release, a software clear and a reset also empty the bypass stages
       that hold the slot, and a row-valid clear wins over a bitmap write to
       the same row on the same edge
     - Murphi pipeline model (passes with the fix); bench runs reuse
       (release with a duplicate in flight, next use one and two cycles
       behind) and replay_limit (software clear with a stream of the same
       row), both failing on a tracker without the flush
