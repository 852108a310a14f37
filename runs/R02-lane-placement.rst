=========================
R02: lane first placement
=========================

``make flow-are_lane-place`` took the lane through ORFS synthesis, floorplan and
placement on 8 threads (105, 307 and 751 s). The floorplan is 132.462 x
89.1 um at 54% utilization, with the four ``fakeregfile_128x64`` macros
upright and flush with the south (outer) edge in two mirrored pairs around
15 um pin channels, data pins on the west edge, results on the east edge and
the decision, queue and scan pins in the middle of the north edge
(``runs/pictures/are_lane_place.png``).

The first synthesis counted 39,939 cells against the specification's estimate
of 24,000 (1.66 times). Most of it is the eight FP32 adders (about 3,200 cells
each), which the throughput target needs, so the plan's size and the outline
were corrected rather than the adder count.

Two decisions came from the first placements. With SLVT allowed in mapping,
the lane came out at 42.8% SLVT after synthesis and 32.8% after placement,
close to the 35% limit before the clock tree and hold repair add cells.
Synthesis now maps to LVT and RVT only and repair swaps only critical cells to
SLVT, which gave 7.1% SLVT for the same slack. The setup repair before the
clock tree was limited to the worst 5% of endpoints after one repair at 100%
took 14 minutes. The worst path before that repair was -121 ps.

The resulting figures are given below (``runs/reports/are_lane_place.txt``).

==================== ============
figure               value
==================== ============
utilization          54.0% (floorplan), 58.6% (placed)
setup WNS / TNS, SS  +0.1 ps / 0
hold WNS, SS / FF    -3.2 / -27.5 ps (before the clock tree)
SLVT share           7.1% of cells
scan chains          4, of 718 to 719 flops
==================== ============

The worst path is the accumulate loop: from ``u_bypass/operand_s5[151]``
through 24 cells of ``g_adder[4].u_fadd`` and the bypass mux to
``operand_s5[158]``, 1117.5 ps against 1117.6 ps required. The lane has no
setup margin left there. A clock tree trial on an earlier placement met hold
with 7.5% of the cell area in hold buffers, close to the 10% limit, and was not
kept.
