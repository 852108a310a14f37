==========================
kitale-are release 1.0
==========================

Release 1.0 hands over the routed databases of run R23
(``runs/R23-clean-make-signoff.rst``). **The design is not signed off as a
whole**: the lane and the tracker give SIGNOFF PASS, also under ``signoff
run --release``; the top gives SIGNOFF OPEN, with the misses listed below.

Commits
=======

* Flow and RTL of the release run: c9bb383. ``make signoff`` ran in a clean
  clone with an empty build folder; it was started at 7ab6947 and moved to
  c9bb383 before any top or ECO stage began (the commits between change the
  top's flow and the ECO script only).
* Later commits add the run's records, report excerpts, the port-slack
  report, the integration notes and this note; they change no flow input of
  the partitions or the top. The top's last sign-off run read
  ``signoff/pending`` of 6da014e, whose rows name R23's misses.

Results
=======

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Level
     - Verdict (R23)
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
     - SIGNOFF OPEN (28 checks passed)
     - setup +11.6 ps SS, hold +10.4 ps FF, clocks pass, DRC 0, LVS clean,
       IR 2.19 %, 20,938 cells, 179.3 mW for the whole engine; 12 slew
       pins over the limit

The project's own checks on the same databases all pass: flat timing of
all levels (func setup +7.0 ps SS, hold +5.8 ps FF), latest core insertion
558.5 ps, skew over all core sinks 96.3 / 91.7 / 88.6 ps at SS / TT / FF,
hold buffers under 10 % of cell area at every level (7.37 % over the whole
engine), SLVT at most 13.69 %, all 25 scan chains, four-state reset.

Hand-off views
==============

``make handoff`` writes, for each level, the GDS, the database, the final
netlist, the SPEF, the LEF, Liberty at SS, TT and FF (one session a corner),
the SDC of the func and shift modes and the pin order into
``build/handoff/LEVEL/`` (*kitale-are integration notes*, sections 6 and 7).
In R23 it ran on the release databases of every level, and ``make
check-pin-orders`` found the partitions' pin orders within 1 nm of the
top's placement of their pins. The views are not committed; the pin orders
are in ``doc/pins``.

Open items
==========

* The top's slew: 12 pins at SS over 0.32 ns, worst 0.4505 ns at
  ``place4725/A``, at the far ends of long two-pin nets across the lanes
  (181 to 287 um), whose wire RC sets the slew; no rows lie under them for
  another repeater. ``signoff/pending`` holds the row.
* The top's record figures moved from the recorded ones; recorded once the
  top passes. The top has no ``--release`` run, since an open item fails it.
* ``make signoff`` did not run to its end in one go: after a stray build in
  the clone rewrote the top's partition views during the top's sign-off, the
  views were written again (equal byte for byte to R22's), and the top's
  sign-off, the own checks and the excerpts were run by their commands. Make's
  stamps at c9bb383 do not match the lane's ECO stage and the top's stages
  from the floorplan to the route.
* The figures that rest on the register files' typical-only views (power,
  IR drop, register-file paths and clock pins) are estimates (*kitale-are
  integration notes*, section 10).
* Mutants that survive, ``ADDERS`` fixed at 8, and the ``EPOCH`` shadow after
  ``presetn`` alone, as listed in the README.
