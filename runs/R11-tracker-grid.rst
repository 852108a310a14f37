==============================================================
R11: tracker rebuilt with a strap pair over its context file
==============================================================

R08 missed only the static drop, 1.13% against the partition's 1%, in the
middle of the context register file. Its 11 VDD bars on M4 carry about
0.81 mA each, and half of that flows 2.55 um along a 0.096 um bar (12.9 ohm)
and through a two-cut V4 via (5.9 ohm) to the one strap pair that crosses
the 6.08 um wide file. Wider straps would only have shrunk the via's part.
The partition grid now adds a pair midway between the 5.4 um pairs over the
file's column (commit 1ccc4ff); a static trial on the placed tracker gave
0.42% for it. The pair runs the full core height, because only core straps
become supply pins. The lane has no such file, so its grid is unchanged.

The tracker was rebuilt from its floorplan with ``make flow-are_tracker-gds``
(floorplan 200 s and placement 410 s on 8 threads, clock tree 584 s, route
5,881 s with 5,281 s of detailed route, finishing 185 s, GDS 13 s). The
detailed route ended with 0 violations after seven passes (7,650, 1,067, 692,
20, 7, 7, 0).

A first full sign-off run (report of 23:44) passed every check and failed
only on the two pending rows of R08, under which nothing failed any more.
The rows were removed, and the final run (report of 00:11, with
``--record``) gave SIGNOFF PASS: 28 checks passed and six had nothing to
judge (no frozen table, no antenna rules in the kit, no rebuilt view, no
hardened block inside, no planted fault, and the record written afresh).
Its figures are given below against R08 (``runs/reports/are_tracker_signoff.txt``,
``runs/pictures/are_tracker_route.png``).

========================== ================ ================
figure                     R08              R11
========================== ================ ================
static IR drop             1.13%            0.42%
supply pins on M5, per net 12               13
setup WNS, func, SS        +4.7 ps          +10.4 ps
hold WNS, func, FF         +12.6 ps         +15.6 ps
clock latency / skew, SS   233 / 50.5 ps    233 / 49.5 ps
power, workload            17.3 mW          17.3 mW
placed cells               23,687           23,687
routing, DRC, LVS          0, clean, clean  0, clean, clean
========================== ================ ================

The hold buffers are 8.46% of the cell area and SLVT cells 3.0% of the
cells. Paths through the register files and their power rest on typical-only
views and are estimates.
