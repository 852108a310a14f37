============================
R03: tracker first placement
============================

``make flow-are_tracker-place`` took the tracker through synthesis, floorplan
and placement on 8 threads (110, 135 and 350 s). The floorplan is 65.88 x
89.1 um, the lane's height, at 54% utilization, with the bitmap and context
macros on the west edge, pins facing inward, and the west pins above them
(``runs/pictures/are_tracker_place.png``). The first synthesis counted 19,003
cells against the estimate of 18,000.

The results are given below (``runs/reports/are_tracker_place.txt``).

==================== ============
figure               value
==================== ============
utilization          54.0% (floorplan), 54.5% (placed)
setup WNS / TNS, SS  +9.8 ps / 0
hold WNS, SS / FF    -18.8 / -38.4 ps (before the clock tree)
SLVT share           2.5% of cells
scan chains          4, of 690 flops
==================== ============

The worst path runs from the ack register ``u_ack.data_q[0]`` through the ack
match and the slot state to ``g_slot[5].change_q``. The one-cycle loop of the
bitmap merge had 656 ps of slack after synthesis and is not near the top of
the list. A clock tree trial on an earlier placement missed setup by 12.5 ps
at a clock gate enable (``u_messages/g_missing[1].u_gate_missing``) and met
hold with 7.8% of the area in hold buffers; it was not kept.
