==============================================================================
R27: make signoff from a clean checkout at a182578, in one invocation
==============================================================================

``make signoff`` was run once, from 23:46 to 04:50, in a clean clone of
the repository at commit a182578 (tag v1.0) with an empty build folder. The
clone was not moved and no step was run by hand. Against R26's commit
c3cb721, a182578 changes no flow, constraint or RTL input: commit 9068afc
emptied ``signoff/pending``, 6a39eb0 recorded the top's figures in
``runs/signoff.csv`` from R26's databases, and the rest change documents.
This is the run that the closure asks for: one ``make signoff`` from a
clean checkout that builds every level to GDS, signs off each level and runs
every own check.

Its summary (``build/signoff/steps/summary.txt``):

.. code-block:: text

   build-are_lane     pass   8175 s  flow: are_lane eco took 250 s
   build-are_tracker  pass   5949 s  flow: are_tracker gds took 6 s
   build-are_top      pass   5484 s  hold  wns     10.1 ps  tns        0.0 ps
   run-are_lane       pass    908 s  SIGNOFF PASS are_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run-are_tracker    pass    655 s  SIGNOFF PASS are_tracker: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run-are_top        pass   3064 s  SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks         pass   1506 s  four_state_reset: PASS
   records            pass      1 s  run_excerpts: 3 of 3 excerpts complete

make exited with status 0: every sign-off step read its verdict line
(``scripts/signoff_verdict.sh``) as SIGNOFF PASS, and every own check
passed.

Partitions
==========

Both partitions came out as in R26, figure for figure: each level's
``report.json`` from this run and from R26 differ only in the RTL
simulation's run time (``rtl_simulation_s``). The lane: setup +7.6 ps at
SS, hold +5.8 ps at FF, 6,135.3 um2, 38.44 mW, 54,167 cells, SIGNOFF PASS
with 29 checks (build 8,175 s, sign-off 908 s). The tracker: +6.9 / +12.8
ps, 3,106.2 um2, 17.31 mW, 23,715 cells, SIGNOFF PASS with 29 checks (build
5,949 s, sign-off 655 s).

Release runs on the same databases, in the clone while the make run went
on, each with its own ``--out`` and ``-j 3`` (``signoff run
signoff/LEVEL.toml --release --out build/signoff/LEVEL_release``):
are_tracker SIGNOFF PASS (02:03 to 02:18), are_lane SIGNOFF PASS (02:28 to 02:47).

Top
===

Build (eight threads, 5,484 s; R26 5,355 s): synthesis 13,181 cells with
the partitions, floorplan 69 s, placement 236 s, tree 176 s, route
4,284 s, finishing 177 s, then stream-out and the ECO. The stage timing
repeated R26's at every stage: after the tree setup +4.6 ps at SS and hold
+12.7 ps at FF; after the route -17.6 ps (TNS -29.8 ps) and +1.9 ps. The
ECO (swaps only): the lanes' clock pins balanced from 11.4 to 3.0 ps of
spread at SS, 142 cells of hold paths under 12 ps held out of the setup
swaps, no driver over the slew limit, hold rounds swapped 3 + 2 + 1 cells
slower, 12 cells changed flavour; the ECO database read setup +4.8 ps at SS
and hold +10.1 ps at FF on the stage's own timing.

Sign-off in the make run (``signoff run signoff/are_top.toml -j 4``,
3,064 s): SIGNOFF PASS, 30 checks passed (not applicable: frozen, antenna,
rebuilt, faults). Setup +4.8 ps at SS, hold +10.1 ps at FF and +36.9 ps at
SS; electrical 13 of 13, no slew over 0.32 ns at any corner (worst
``wire11567/A`` 0.2871 ns at SS, 0.2281 ns at TT, 0.2024 ns at FF), worst
capacitance 7.494 fF against 23.04 fF; clock latency 518.3 ps, skew 59.4
ps, port skew 31.5 ps, clock slew 36.1 ps; ``pclk`` latency 181.5 ps at SS;
IR 2.198 % (15.39 mV) against 2.4 %; DRC 0 (the deck on 160 of 800
windows); LVS passes; levels 2 of 2; goals 4 of 4; record 21 of 21 items
within 2 %; 22,441 cells, 3,867.5 um2, 326,062 um of wire, 180.0 mW whole
engine. Sign-off's ``report.json`` equals the one of R26's make run and of
R26's release run in every figure but the RTL simulation's run time.
Mutant draw: 2 of 2 items pass; the one control survivor reported is 97,
bit 27 of the STALE counter's increment (R18). Excerpt
``runs/reports/are_top_signoff.txt``.

The top's release run on the same databases, in the clone beside the own
checks (``signoff run signoff/are_top.toml --release --out
build/signoff/are_top_release -j 4``, 04:32 to 05:20): SIGNOFF PASS, 30
checks passed, with the figures above.

Own checks
==========

Step own-checks (``make -k own-checks CHECK_FROM=signoff``, 1,506 s):
every check passes, and every report of the step (``build/checks/flat``,
``build/checks/clocks``) and the sections of its log kept as excerpts are
equal line for line to R26's.

* Flat timing: func SS setup +7.0 ps, hold +21.2 ps; func FF setup
  +243.0 ps, hold +5.8 ps; shift passes (``runs/reports/flat_timing.txt``).
* Flat clocks: latest insertion 564.5 / 440.5 / 370.7 ps at SS / TT / FF;
  skew over all 18,738 core sinks 96.9 / 91.6 / 88.2 ps against 100 ps
  (``runs/reports/flat_clocks.txt``).
* Hold buffers: lane 7.00 %, tracker 8.30 %, top 8.18 % of cell area; the
  whole engine 7.28 %. SLVT 13.69 %, 3.20 %, 0 % of cells.
* Scan: 25 of 25 chains shift (18,904 scan flops, all on chains);
  four-state reset passes (``runs/reports/scan_and_reset.txt``).
* Port slack (``make port-slack CHECK_FROM=signoff`` after the run):
  equal line for line to R26's (``runs/reports/port_slack.txt``).

Hand-off
========

In the clone, beside the top's sign-off: ``make handoff`` (03:41 to 03:48,
rc 0) wrote every view of the three levels; ``make check-pin-orders
check-pin-orders-fails`` passed (1,431 pins of five instances within 1 nm;
the planted 2 nm move fails). The three pin orders equal ``doc/pins`` byte
for byte.

Cells and picture
=================

Placed and routed: 4 x 54,167 + 23,715 + 22,441 = 262,824 cells. ``make
top-picture TOP_PICTURE_STAGE=6_final TOP_PARTITION_STAGE=6_final`` on the
make run's routed base database gave a picture equal byte for byte to
R26's, so ``runs/pictures/are_top_route.png`` stays as committed.

What this run settles
=====================

The last criterion of the closure: one ``make signoff`` from a clean checkout,
with an empty build folder, gives SIGNOFF PASS at every level and the own
checks pass. Against R26 the only differences are the inputs that sign-off
itself reads (the empty ``signoff/pending`` and the recorded figures of
the top); the flow's results repeated exactly at the pinned thread counts
(lane 8, tracker 4, top 8). Every level also gives SIGNOFF PASS under
``--release`` on this run's databases.

A CI dry run from a clean clone of 2038a7f (the commit that adds this
record) with an empty HOME passed (rc 0, 04:58 to 05:10).

Left as they were: the top's setup margin of +4.8 ps at SS (R25 +18.4 ps,
see R26), and the survivors of the mutant draw (R18).
