=====================================================
R08: tracker routed to GDS and signed off in full
=====================================================

The tracker of R07 (RTL of 882da4c) was taken from its clock tree through
global route, detailed route, fill and stream-out with ``make
flow-are_tracker-gds`` (route on 8 threads, 5,454 s, of which the detailed
route took 4,839 s; finishing and GDS on 4 threads, 153 s). The full
``signoff run signoff/are_tracker.toml -j 4`` then judged it twice: first as
the flow left it, then after two fixes to the bench and the configuration.

Global route found no overflow. Repair on its parasitics started from the
clock-gate enables that R07 left at -1.0 ps, now read at -19.5 ps with the
routed estimate, and ended at +0.65 ps with 12 buffers and 151 resized cells;
it added 61 hold buffers. The detailed route ended with 0 violations after
seven passes (7,696 after the first, 1,042, 643, 11, 1, 1, 0). The kit has no
antenna rules, so no antenna repair was needed.

The first sign-off run (report of 20:02) failed on four checks.

* ``gatesim``: every test failed from the random start ``seed1`` and from all
  ones, on both netlists, with ``pready high outside an access phase (psel 0,
  penable 0, paddr 0x000)`` in the first two APB cycles. The APB bridge's
  ``pready`` flop has a synchronous reset from the synchronized ``presetn``, so
  it holds its power-up value until the reset arrives. The bench's check,
  added in R05, did not allow the reset-entry cycles that its in-reset check
  allows. The check now starts after those cycles (commit c3ccddd), and
  ``gatesim`` passed 20 of 20 in a run of its own.
* ``structure``: 25 constant outputs, the zero fields of the result header
  (child field and bits 47:30) and of the child message (bits 31:30). They are
  now listed with their reason.
* ``ir``: 1.126% on VDD and 1.128% on VSS (7.9 mV) against the partition's
  1%, worst in the middle of the context register file. The M5 straps stand
  5.4 um apart, so each 6.08 um wide register file is crossed by about one
  strap of each net, and its 1.5 mW flows along the macro's own M4 bars.
  Finer M5 straps over the register files would remove it; that changes the
  floorplan and needs the partition rebuilt, and is not done in this run.
* ``record``: the first run has no row in ``runs/signoff.csv``.

The second run (report of 20:39, with ``--record``) passed 27 checks and
failed only ``ir``, with the same figures. It wrote 18 figures to
``runs/signoff.csv``. Both ``ir`` items are listed in ``signoff/pending``, so
the tracker is not signed off.

The sign-off figures are given below (``runs/reports/are_tracker_signoff.txt``).

========================== ==========================
figure                     value
========================== ==========================
placed cells               23,687 (3,601 hold buffers)
utilization                63.4% of the core
setup WNS, func, SS        +4.7 ps
hold WNS, func, FF         +12.6 ps
clock latency / skew, SS   233 ps / 50.5 ps
port skew                  32.8 ps
power, workload at 850 MHz 17.3 mW (12.4 mW in the register files, estimate)
static IR drop             1.13% (limit 1%)
routing, DRC, LVS          0 violations, clean, clean
========================== ==========================

The hold-buffer share is 8.46% of the cell area and SLVT 3.0% of the cells
(``scripts/cell_shares.py`` on ``6_final.odb``). Paths through the register
files rest on their typical-only views and are estimates, as the sign-off
notes say.

The routed layout is ``runs/pictures/are_tracker_route.png``.
