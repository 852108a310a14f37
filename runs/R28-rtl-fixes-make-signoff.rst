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

Its summary (``build/signoff/steps/summary.txt``):

.. code-block:: text

   build-are_lane     pass      1 s  make[2]: Nothing to be done for 'flow-are_lane-eco'.
   build-are_tracker  pass      1 s  make[2]: Nothing to be done for 'flow-are_tracker-gds'.
   build-are_top      pass   7634 s  hold  wns     10.4 ps  tns        0.0 ps
   run-are_lane       pass   1070 s  SIGNOFF PASS are_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run-are_tracker    pass    801 s  SIGNOFF PASS are_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run-are_top        FAIL   3595 s  SIGNOFF FAIL are_top (not signed off): 22 passed; failed: structure, placement, routing, drc, lvs, parasitics, clocks, record; not
   own-checks         FAIL   1549 s  failed: check-clocks check-flat-timing
   records            pass      1 s  run_excerpts: 3 of 3 excerpts complete

make exited with status 2 (15:29 to 19:02), on the top's sign-off step
and the own checks.

Partitions
==========

The lane: setup +7.6 ps at SS, hold +5.8 ps at FF, 6,135.3 um2, 38.44 mW,
IR 0.355 %, 54,167 cells, as in R27. The tracker: setup +3.6 ps at SS
(R27 +6.9), hold +12.0 ps at FF (+12.8) and +35.0 ps at SS, 3,115.9 um2
(3,106.2), 17.30 mW (17.31), IR 0.476 % (0.360 %) against 0.6 %, 19,016
synthesized and 23,816 placed cells (19,011 and 23,715), 110,521 um of
wire, coverage 100 % of lines and 99.2 % of branches, mutants 28 of 30 and
20 of 20 (survivors 5 and 22, as before). Both SIGNOFF PASS, 29 checks.

Top
===

Build (eight threads, 7,634 s in the step, which began at the route): the
global route ran from 15:30 to 16:25 beside the partitions' sign-off runs
and the CI dry run, and the detailed route ended with 0 violations. Stage
timing on the base database: after the route setup -28.9 ps at SS (TNS
-37.7 ps), hold +25.8 ps at SS and +10.4 ps at FF (R27: -17.6 ps and
+1.9 ps). The ECO balanced the lanes' clock pins from 7.0 to 1.5 ps of
spread, held 13 cells of hold paths out of the setup swaps, found no slew
or hold to repair, and changed 7 cells; its database read setup +2.3 ps at
SS and hold +10.4 ps at FF on the stage's own timing.

Sign-off (``signoff run signoff/are_top.toml -j 4``, 3,595 s): SIGNOFF
FAIL, 22 checks passed. Setup +2.3 ps at SS, hold +10.4 ps at FF and
+25.8 ps at SS; data slew passes at every corner (worst ``wire11835/A``
0.3002 ns at SS); clock latency 523.0 ps, skew 59.8 ps, port skew 32.6 ps;
IR 2.197 %; 22,562 cells, 3,871.6 um2, 332,931 um of wire, 179.9 mW whole
engine; bench 14 of 14, gatesim 20 of 20, coverage 100 % and 99.7 %,
mutants 30 of 30 and 18 of 20 (survivors 95 and 109). The misses:

.. code-block:: text

   fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": paddr[0], paddr[1]
   fail legal: check_placement: overlap (3): rebuffer5282 (BUFx6f_ASAP7_75t_L) overlaps _20115_ (AND4x2_ASAP7_75t_L), wire11823 (BUFx12f_ASAP7_75t_L) overlaps FILLER_380_5160 (FILLER_ASAP7_75t_R) and 1 more; padding (2): rebuffer5282, wire9867
   fail rules/Short/M1: 1 in .../routing/violations.txt: net5281 and u_cmsg.u_credit_queue.g_entry[6].u_gate_entry.enable at 1.593 96.696 um
   fail rule/LIG.LISD.S.9A: 4 of 'Min. vertical spacing between LIG and GATE (not cut using GCUT) : 14nm' at (1.70, 96.81) in are_top, ...
   fail rule/V0.M1.AUX.3: 2 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (1.54, 96.80) in are_top, ...
   fail shorts: 2 shorts: net11820 to net3942 to net9865 to the inside of wire9867, net5281 to net6316 to the inside of _20115_ to the inside of rebuffer5282
   fail SS: 1 of 23552 loaded nets have no or partial parasitics (unrouted or open?): _10159_
   fail slew/func/TT: 62.951 ps (at most 60), u_ingress.ready_late$_SDFF_PN0_/CLK; 23 of 4645 pins over
   fail wire_length_um: 3.3293e+05, recorded as 3.2606e+05 (within 6.52e+03)

Diagnosis. ``check_placement`` on each of the top's databases: the
placement, tree, global route, route and final databases are legal; the
ECO's is not. The ECO's setup step (``repair_timing -sequence vt_swap``)
changed ``rebuffer5282`` from BUFx3 to BUFx6f and ``wire11823`` from
BUFx6f to BUFx12f (``eco_swaps.txt``), wider cells that the routed database
cannot take: every placement, routing, DRC, LVS and parasitics miss lies
at those two cells, and ``_10159_`` is the net into ``rebuffer5282/A``,
whose pin moved off its wire. R27's swaps kept every footprint. The fix
is to hold the ECO's swaps to cells of equal width; whether the ECO then
still closes setup from -28.9 ps has to be judged again. The clock slew
at TT sits on the leaf ``clknet_3_2_0_clk_regs``, to which
``post_cts.tcl`` moved 20 remote west-side registers (among them the new
``u_cmsg.resend_turn``); it was not read further. The structure miss is a
consequence of the mend itself: ``paddr[1:0]`` is now unread, as the
interface says, and an ``[[allow]]`` entry lists it (``signoff run --only
structure`` on this top then passes, 7 of 7). The other misses are rows of
``signoff/pending``.

Own checks
==========

Step own-checks (``make -k own-checks CHECK_FROM=signoff``, 1,549 s):
FAIL, on two checks.

* Flat clocks: latest insertion 563.9 / 435.0 / 366.6 ps at SS / TT / FF
  (limit 595 ps); skew over all 18,739 core sinks 103.3 ps at SS (460.6 to
  563.9 ps) against 100 ps, a miss (R27 96.9 ps), and 90.6 ps at TT and
  87.5 ps at FF. The lanes' sinks span 460.6 to 555.4 ps, the top's
  registers 507.1 to 563.9 ps and the tracker's 504.3 to 547.7 ps.
* Flat timing: every session stopped in its parasitic-annotation section
  (``Error: flat_timing.tcl, 95 Invalid method``): a top-level port is
  among the unannotated drivers, and the script's ``load_count`` takes the
  port object for a pin. A defect of the script, met first here. After
  the run ``load_count`` takes a port's top-level pin
  (``sta::find_pin``), and ``make check-flat-timing CHECK_FROM=signoff``
  on the same files (808 s) measured func setup +5.8 ps and hold +21.2 ps
  at SS, hold +5.8 ps at FF, shift passing, and failed every session on
  ``1 drivers with parasitics for part of their loads``, the ECO's net
  ``_10159_``. ``make check-flat-timing-fails`` still fails its bad input
  (hold slack 38.4 ps through the outputs of ``u_tracker`` against the
  2 ns margin) and so passes.
* Hold buffers: lane 7.00 %, tracker 8.58 %, top 8.12 % of cell area, the
  whole engine 7.30 %. SLVT 13.69 %, 2.76 %, 0 % of cells.
* Scan: 25 of 25 chains shift (18,905 scan flops, all on chains);
  four-state reset passes.

Pictures
========

``runs/pictures/are_top_route.png`` is ``make top-picture
TOP_PICTURE_STAGE=6_final TOP_PARTITION_STAGE=6_final`` on this run's base
database (before the ECO), and ``runs/pictures/are_tracker_route.png`` the
tracker's final routing image from the flow, reduced to 64 colours by
ImageMagick.

Not run
=======

``make port-slack``, ``make handoff``, the pin-order check and the release
runs were not run on R28's databases, so the integration notes keep R26's
figures. No ``make signoff`` from a clean checkout of the current commit
was run.

A CI dry run from a clean clone of 26c8d47 with an empty HOME (``.ci/run``)
passed: rc 0, 935 s, 15:49 to 16:05.
