================================================================================
R29: the top's tree and ECO mended, every level signed off on the RTL of 4411265
================================================================================

R28 signed off both partitions on the RTL of 4411265 and failed the top.
Its misses had three causes, each read on R28's databases before this run.

* The ECO's setup step (``repair_timing -sequence vt_swap``) sized two
  routed buffers up (``rebuffer5282`` BUFx3 to BUFx6f, ``wire11823`` BUFx6f
  to BUFx12f). Every placement, routing, DRC, LVS and parasitics miss lay
  at those two cells.
* The clock slew of 62.95 ps at TT (23 pins over 60 ps) came from one leaf
  delay buffer, ``clkdly_leaf5767``, a BUFx4 that ``post_cts.tcl`` had put
  ahead of 32 registers (23 fF; the leaf to which 20 remote west-side
  registers had moved). Every other BUFx4 delay leaf drove at most 22
  registers and read at most 34 ps at TT.
* The flat skew of 103.3 ps at SS: the lanes' clock pins were delayed
  until their latest sink met ``TOP_INSERTION_LIMIT`` (580 ps) on the
  estimate after the tree, which left the middle of the lanes' range 27 ps
  short of the top's mean. Routed, the clock came earlier than that
  estimate, not later: the lanes' pins from 251 to 237.5 ps at SS, the
  lanes' latest sink from 576 to 553.9 ps and the top's from 579.4 to
  563.9 ps.

Changes
=======

* ``flow/common/eco.tcl``: a cell that the setup swaps size up takes the
  chosen flavour in its own size (or its own master), so the routed
  database keeps every footprint; ``flow/common/eco_apply.tcl`` stops on
  any swap that changes a footprint or the pins (FLW-0959; seen to fail
  on R28's base database with ``rebuffer5282 BUFx6f_ASAP7_75t_L``, and to
  pass with ``BUFx3_ASAP7_75t_L``). A level may hold ports by case
  analysis for the setup swaps (``ECO_SETUP_CASE``): the top holds
  ``scan_en`` low, as sign-off's func mode does, since with it free the
  ECO's view read -140 ps on paths that no mode has and the swaps chased
  them. The top's swaps aim at 20 ps (``ECO_SETUP_MARGIN``): on R28's
  routed top the ECO's view read +8.4 ps after its swaps where sign-off
  read -1.0 ps on the same path (a trial ECO on a copy of R28's build
  folder, judged by ``signoff run --only timing,parasitics`` on it). The
  lane's ECO, rerun with these scripts, gave the same 377 swaps and a
  byte-identical database (c65fa4f, eb7ffea).
* ``flow/are_top/post_cts.tcl``: a leaf delay buffer that drives more than
  ``TOP_LEAF_BUFX4_REGISTERS`` (24) registers is not a BUFx4.
* ``TOP_INSERTION_LIMIT`` 580 to 595 ps, the specification's limit.
* ``mk/signoff.mk``: the top's sign-off waits for both partitions' sign-off
  runs (78ad85f), see below.

Build
=====

``make top-eco TOP_PARTITION_STAGE=6_final TOP_CORES=8`` at c65fa4f, from
20:24, rebuilt the top from its tree (the placement of R28 was current):
tree 219 s, route 6,180 s, final 189 s, stream-out 21 s. The tree delayed
the lanes' pins to 268.6 to 269.8 ps and the tracker's to 342.6 ps on the
estimate (R28: 250.5 to 251.4 and 328.0 ps). Stage timing (the flow's
extraction): tree -10.5 ps at SS (R28 -9.2), route -23.2 ps at SS (TNS
-45.4 ps; R28 -28.9) and hold +9.9 ps at FF; detailed route 0 violations,
333,321 um of wire. The ECO stage ran twice: within that call at the
ECO_SETUP_MARGIN of 10 (2 cells sized by the swaps, both taken back; 4
swaps), and then at eb7ffea with the margin of 20 (``make top-eco``, 218
s): the ECO's view, with ``scan_en`` low, went from -17.2 to +6.6 ps with
9 flavour swaps and none sized, found no slew or hold to repair, and the
stage read setup +0.7 ps at SS. Its hold step tried one flop
(``u_ingress.beat_data[499]``, SDFHx1 to RVT) and took the swap back,
after which the session's own view read -1,400 ps of setup; the swap list
holds only the 9 setup swaps, and the stage and sign-off read the
database as above.

Before the full run: ``signoff run --only clocks`` on that database passed
the clock slew; ``--only slack,parasitics,electrical`` read setup +0.7 ps
at SS and hold +9.9 ps at FF; the lane's own sign-off (``signoff run
signoff/are_lane.toml -j 8``, SIGNOFF PASS) renewed its report, since its
ECO rerun had rewritten its GDS; ``signoff run --record --only
size,placement,routing,power,slack,constrained,exceptions -j 8`` renewed the
top's figures in ``runs/signoff.csv`` (wire length 333,321 um against
326,062, +2.2 %; 179.9 mW), and the pending rows of the fixed misses were
removed (158be9b).

A first ``make signoff`` at 158be9b (22:55) started the three sign-off
runs at once, since the top's build had nothing to do. The top's power
check ran 399 s in, before the lane's run had ended (780 s), and counted
each lane with 0 mW (its note: "the power of are_lane is only what Liberty
and power.macro_mw state"), where the recorded figure is 179.9 mW; its
record check would have failed on it. The run was stopped during the top's
DRC, and the top's sign-off step now waits for both partitions' runs
(78ad85f).

make signoff
============

``make signoff`` then ran at 78ad85f, from 23:42, in the same build
folder: its build steps found every level current and passed at once, the
partitions' sign-off runs went side by side, the top's began when both had
ended, and the own checks and excerpts followed.

Its summary (``build/signoff/steps/summary.txt``):

.. code-block:: text

   build-are_lane     pass      1 s  make[2]: Nothing to be done for 'flow-are_lane-eco'.
   build-are_tracker  pass      1 s  make[2]: Nothing to be done for 'flow-are_tracker-gds'.
   build-are_top      pass      1 s  make[2]: Nothing to be done for 'top-eco'.
   run-are_lane       pass    749 s  SIGNOFF PASS are_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run-are_tracker    pass    616 s  SIGNOFF PASS are_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run-are_top        pass   2830 s  SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks         pass   1589 s  four_state_reset: PASS
   records            pass      2 s  run_excerpts: 3 of 3 excerpts complete

make exited with status 0 (23:42 to 01:09); every step passed.

Partitions
==========

The lane: SIGNOFF PASS, 29 checks, every figure as in R27 and R28 (setup
+7.6 ps at SS, hold +5.8 ps at FF, 6,135.3 um2, 38.44 mW, IR 0.355 %,
54,167 cells). The tracker: SIGNOFF PASS, 29 checks, as in R28 (setup +3.6
ps, hold +12.0 ps, 17.30 mW, IR 0.476 %, 23,816 cells).

Top
===

SIGNOFF PASS, 30 checks (2,830 s at four threads). Setup +0.7 ps at SS
(``cmsg_ready`` into ``u_cmsg.u_resend_queue.g_entry[2]``'s clock gate,
whose AND4x2 enable driver drives 37 fF of wire), +162.0 ps at TT and
+234.3 ps at FF; hold +9.9 ps at FF, +19.6 ps at TT and +29.1 ps at SS;
shift setup +4.24 ns. Data slew worst ``wire11813/A`` 0.2991 ns at SS;
clock slew worst 48.6 ps at TT (R28 62.95 ps); clock latency 523.6 ps, skew
54.4 ps, port skew 34.3 ps at SS. IR 2.197 % (15.4 mV); 22,540 cells,
3,871.6 um2, 333,321 um of wire, 238,158 vias; 179.9 mW for the whole
engine, 8.8 mW in the top's own cells; DRC 0 markers beyond the stock
blocks', LVS clean; bench 14 of 14, gatesim 20 of 20, coverage 100 % of
lines and 99.7 % of branches, mutants 30 of 30 and 18 of 20 (survivors 95
and 109, as in R28); record 21 of 21 against the figures renewed at
158be9b.

Own checks
==========

Step own-checks (``make -k own-checks CHECK_FROM=signoff``): pass, 1,589 s.

* Flat timing: func setup +5.8 ps and hold +21.2 ps at SS, hold +5.8 ps
  at FF (inside a lane, as before); shift passes; no driver without
  parasitics, no unclocked register pin, no unconstrained endpoint.
* Flat clocks: latest insertion 574.3 / 447.8 / 376.6 ps at SS / TT / FF
  (limit 595 ps); skew over all 18,739 core sinks 95.2 / 89.0 / 85.5 ps
  (limit 100 ps; R28 103.3 ps at SS). At SS the lanes' sinks span 479.1 to
  574.3 ps, the top's registers 514.9 to 565.3 ps and the tracker's 518.4
  to 561.9 ps.
* Hold buffers: lane 7.00 %, tracker 8.58 %, top 8.04 % of cell area.
  SLVT 13.69 %, 2.76 %, 0 % of cells.
* Scan: 25 of 25 chains shift (18,905 scan flops, all on chains; the top's
  chains 1,110, 1,111, 1,111, 1,111); four-state reset passes (29 signals known in 3,170 samples from 80 ns).

Other runs on these databases
=============================

* ``make handoff``, then ``make check-pin-orders check-pin-orders-fails``:
  1,431 pins of 5 instances within 1 nm, and the moved pin fails at each
  lane. ``make pin-orders`` gave a new ``doc/pins/are_tracker.pins`` (the
  tracker rebuilt in R28 placed its north-edge pins anew; 3e4406d).
* ``make port-slack port-slack-fails CHECK_FROM=signoff``: the lane as
  before; the tracker keeps 3.5 ps of setup (``in_slot[2]`` into a register
  file's address) and 12.2 ps of hold (a scan input) at its inputs, 139.8
  and 21.2 ps at its outputs (``runs/reports/port_slack.txt``).
* ``make check-clocks`` and ``make check-flat-timing`` with the flow's
  parasitics (``CHECKS_BUILD=build/checks_r29pre``) before the sign-off:
  skew 95.2 ps at SS, flat hold +5.8 ps at FF.

Pictures
========

``runs/pictures/are_top_route.png`` is ``make top-picture
TOP_PICTURE_STAGE=6_final TOP_PARTITION_STAGE=6_final`` on this run's base
database (before the ECO, whose swaps change no shape).

Not run
=======

No ``make signoff`` from a clean checkout, and no release run
(``--release``), were run on this design.

A CI dry run from a clean clone of 7758965 with an empty HOME
(``.ci/run``) passed: rc 0, about 760 s, 01:02 to 01:15.
