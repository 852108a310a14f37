==========================
kitale-are release 1.0
==========================

Release 1.0 hands over the routed databases of run R26
(``runs/R26-clean-make-signoff.rst``). Every level gives SIGNOFF
PASS under ``signoff run --release`` on these databases: the lane and the
tracker in the make run itself and under ``--release``, the top under
``--release`` (30 checks passed, 22:14 to 23:03) after its stale pending
row was removed and its figures recorded (below).

Commits
=======

* Flow and RTL of the release databases: c3cb721. ``make signoff`` ran
  once, from 18:13 to 23:14 (make's exit status 2, from the top's sign-off step), in a clean clone at that commit with an
  empty build folder; nothing was run by hand between its steps.
* 9068afc removes the top's pending row of the slew miss, which sign-off
  failed as stale once the slew passed; 6a39eb0 records the top's figures
  from R26's databases (``signoff run --record --only
  size,placement,routing,power,slack,constrained,exceptions``). The release
  runs ran at 6a39eb0 (the partitions' at c3cb721, whose sign-off inputs
  for them are the same).
* Later commits add the run's records, report excerpts, the integration
  notes' figures and this note; they change no flow input of any level.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Verdict (R26)
     - Figures
   * - ``are_lane``
     - SIGNOFF PASS; ``--release`` PASS
     - setup +7.6 ps SS, hold +5.8 ps FF, IR 0.355 %, 54,167 cells,
       38.4 mW
   * - ``are_tracker``
     - SIGNOFF PASS; ``--release`` PASS
     - setup +6.9 ps SS, hold +12.8 ps FF, IR 0.360 %, 23,715 cells,
       17.3 mW
   * - ``are_top``
     - SIGNOFF FAIL in the make run (stale pending row; record open); ``--release`` PASS after both were settled
     - setup +4.8 ps SS, hold +10.1 ps FF, slew worst 0.2871 ns (limit
       0.32 ns), clock latency 518.3 ps, skew 59.4 ps, DRC 0, LVS clean, IR
       2.20 %, 22,441 cells, 180.0 mW for the whole engine

The project's own checks on the same databases all pass (step own-checks
of the make run): flat timing of all levels (func setup +7.0 ps SS, hold
+5.8 ps FF), latest core insertion 564.5 ps, skew over all core sinks
96.9 / 91.6 / 88.2 ps at SS / TT / FF, hold buffers under 10 % of cell area
at every level (7.28 % over the whole engine), SLVT at most 13.69 %, all 25
scan chains, four-state reset.

Rebuilt from the tag
====================

Run R27 (``runs/R27-clean-make-signoff.rst``) ran ``make signoff`` once
from a clean clone of the tagged commit a182578 with an empty build
folder, from 23:46 to 04:50: make exited with status 0, with SIGNOFF PASS
on the lane (29 checks), the tracker (29) and the top (30) in the make run
itself and every own check passing. Every sign-off figure and every own
check's report equals R26's above, and each level gives SIGNOFF PASS under
``--release`` on R27's databases too, so the release databases can be
rebuilt from the tag by that one command.

Hand-off views
==============

``make handoff`` writes, for each level, the GDS, the database, the final
netlist, the SPEF, the LEF, Liberty at SS, TT and FF (one session a corner),
the SDC of the func and shift modes and the pin order into
``build/handoff/LEVEL/`` (*kitale-are integration notes*, sections 6 and 7).
In R26 it ran on the release databases of every level (22:57 to 23:04, rc
0), and ``make check-pin-orders`` found the partitions' pin orders within
1 nm of the top's placement of their pins (1,431 pins of five instances;
the planted 2 nm move fails on each lane). The pin orders equal
``doc/pins`` byte for byte. The views are not committed; the pin orders are in
``doc/pins``.

Open items
==========

* No single ``make signoff`` has given SIGNOFF PASS at the top: in R26 the
  top's step failed on the stale pending row and its record was open, both
  settled afterwards as sign-off asks (above). The next clean run from
  6a39eb0 or later is the check.
* The figures that rest on the register files' typical-only views (power,
  IR drop, register-file paths and clock pins) are estimates (*kitale-are
  integration notes*, section 10).
* Mutants that survive, ``ADDERS`` fixed at 8, and the ``EPOCH`` shadow after
  ``presetn`` alone, as listed in the README.

Tag
===

The repository keeps the tag ``v1.0`` on the commit that records this
release.
