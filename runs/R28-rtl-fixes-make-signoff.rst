==============================================================================
R28: byte addresses and message order mended, every level signed off again
==============================================================================

Two faults seen at the ports of ``are_top`` needed RTL changes to the
laid-out design (commit 4411265), so every level was built and signed off
again by a new run of the flow rather than an ECO.

* ``are_apb`` decoded an access with ``paddr[1:0]`` not zero as an undefined
  offset, against the interface's port table ("byte address, bits [1:0]
  ignored"). A write to 0x005 was dropped, and reads of 0x063, 0x00D and
  0x011 returned 0.
* At a ``TIMEOUT`` below about 32 cycles the FREE expiries of idle slots
  set credits faster than the port sent them. ``are_trk_messages`` gave a
  pending credit priority over a resend request, and ``are_cmsg`` sent its
  credit queue strictly first, so a resend request never left, its scan
  never ended, and the expiry service stalled: no slot failed. The tracker
  now takes a release credit, then a ready resend request, then a pending
  credit, and ``are_cmsg`` sends a credit and a resend request in turn
  while both queues hold entries (one flop, ``resend_turn``).

Tests
=====

Each fault has a test in the top testbench that fails on the RTL before
4411265 and passes on it (bench runs of ``signoff run signoff/are_top.toml
--only bench -j 3``, about 25 s, old RTL in a clone of e167da7 with the new
case files and bench copied in):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Test
     - Old RTL
     - New RTL
   * - ``errors``, mark "byte addresses"
     - 10 errors, e.g. ``APB  read 0x063 (line 46): prdata 00000000,
       expected 00000020``
     - BENCH PASS
   * - ``replay_limit``, first mark (slot 2 OPEN, slot 3 COMPLETE, 30 FREE
       slots, ``REPLAY_LIMIT`` 7, ``TIMEOUT`` 12 for 3,000 cycles)
     - 67 errors: about 3,070 credits and no resend request or replay in
       the window, ``TIMEOUTS`` 1 against 14, ``FAILED`` 0 against 0xC,
       then the watchdog
     - BENCH PASS: six requests, 24 replay beats, ``TIMEOUTS`` 14,
       ``FAILED`` 0xC
   * - ``core_reset``, flag ``IN_TURN`` (replaces ``CREDITS_FIRST``, which
       asserted the old order)
     - ``resend request (line 1055) left after 32 credits since cmsg_ready
       was last low, at most 1 may go ahead``
     - BENCH PASS

The top's mutant draw on the new RTL reported a new control survivor, 109
(``u_reset.east_rst_n`` stuck at 1 in the reset branch of
``u_egress.res_valid``). The bench then gained a step in ``core_reset``
that takes a core reset with a result and a credit held at the pins and
their readies low (flag ``HELD_OUTPUTS``), and checks the four outputs
quiet from the fourth edge after ``rst_n`` falls, as the interface (section
8) says, where it had checked from the sixth. The check fails on two
hand-made reset faults of ``res_valid``, but 109 survives: ``port_enable``
clears ``res_valid`` one edge before ``east_rst_n`` does, and on the way
out of reset the one cycle that differs holds ``res_valid`` low, so the
mutant differs at the pins only for an ``rst_n`` pulse shorter than 3
cycles, which the interface forbids (at least 8).

Builds
======

The partitions were built with the targets that ``make signoff``'s build
steps call, started before the tests were committed: ``make
flow-are_lane-eco FLOW_CORES=8`` (12:33 to 14:47, the lane's inputs as in
R27) and ``make flow-are_tracker-gds FLOW_CORES=4`` (12:39 to 14:40, from
the tracker's RTL of 4411265; the stage keys of both equal those of the
committed files). The lane came out as in R27, figure for figure.

The tracker's global route repaired setup to +0.035 ps and hold to +19.9
ps on the flow's estimate (tree stage: -25.7 ps at the resend gates'
enables before its repair), and its detailed route ended with 0
violations after 4,948 s. A full sign-off run of it (``--out
build/signoff/trk_early``) passed every check but ``record``: the wire
length, 110,521 um, lay 2.1 % above the 108,208 um recorded from R27.
``signoff run --record --only
size,placement,routing,power,slack,constrained,exceptions`` renewed the
tracker's figures in ``runs/signoff.csv`` (commit 55cbb13).

The top stopped twice before its route.

* Placement (``place_finish.tcl``): ``[ERROR FLW-0991] gate_enables:
  cmsg_ready reaches no clock-gate enable``. ``out_free`` now also feeds
  the turn flop, and the placement's repair put a BUFx5 after its NOR2, so
  every path from ``cmsg_ready`` to a gate's enable took five cells, one
  more than the cone's bound. The cone's walk counts no level for a buffer
  (af69709). ``res_ready``'s cone (4 cells) and ``ctb_valid``'s (3) are as
  before, ``cmsg_ready``'s holds 44 cells and 17 gates.
* Tree: ``post_cts.tcl`` walks to the same gates with the same bound, and
  found none on ``cmsg_ready``. The tree read -9.2 ps at SS (TNS -20.8 ps,
  four endpoints), worst from ``cmsg_ready`` into
  ``u_cmsg.u_resend_queue.g_entry[4].u_gate_entry.u_icg/ENA``, whose AND4x2
  enable driver stayed at the pin and drove 28 fF of wire. The same rule
  in that walk (53d0f5e) found the 17 gates, moved their drivers and
  delayed their clocks, and the tree read -41.2 ps on ``res_ready`` into
  ``u_egress.u_gate_out.u_icg/ENA`` alone: the stage's repair left the
  port's input buffer and OR2x6 with four loads (32.7 and 33.5 fF) where
  the other tree has two, and the gate's enable arrived 44 ps later. A
  third tree, without a delay buffer ahead of any gate of output
  registers, read -42.8 ps on the same path. Each tree was built in a
  build folder of its own on the same placement (4 threads, about 4
  minutes). The walk went back to counting every cell (26c8d47), and the
  route went on from the -9.2 ps tree.

make signoff
============

``make signoff`` then ran at 26c8d47, from 15:29, in the same build folder:
its build steps found both partitions current and passed at once, and it
built the top from its tree database onward, signed off each level, and
ran the own checks.

Its partitions' steps (summary lines):

.. code-block:: text

   build-are_lane     pass      1 s  make[2]: Nothing to be done for 'flow-are_lane-eco'.
   build-are_tracker  pass      1 s  make[2]: Nothing to be done for 'flow-are_tracker-gds'.
   run-are_tracker    pass    801 s  SIGNOFF PASS are_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run-are_lane       pass   1070 s  SIGNOFF PASS are_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lane: setup +7.6 ps at SS, hold +5.8 ps at FF, 6,135.3 um2, 38.44 mW,
IR 0.355 %, 54,167 cells, as in R27. The tracker: setup +3.6 ps at SS
(R27 +6.9), hold +12.0 ps at FF (+12.8) and +35.0 ps at SS, 3,115.9 um2
(3,106.2), 17.30 mW (17.31), IR 0.476 % (0.360 %) against 0.6 %, 19,016
synthesized and 23,816 placed cells (19,011 and 23,715), 110,521 um of
wire, coverage 100 % of lines and 99.2 % of branches, mutants 28 of 30 and
20 of 20 (survivors 5 and 22, as before).

The top's build reached its detailed route at 16:25; its global route
(15:30 to 16:25) ran beside the partitions' sign-off runs and a CI dry run.
This record is written while the top's build and sign-off still run.

A CI dry run from a clean clone of 26c8d47 with an empty HOME (``.ci/run``)
passed: rc 0, 935 s, 15:49 to 16:05.
