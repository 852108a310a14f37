====================================================
R07: tracker with the resend gates opened from flops
====================================================

R06 missed setup by 12.5 ps at SS after the clock tree, on the enable of the
resend clock gates ``u_messages/g_missing[*]``. The enable held the cycle's
release and credit decisions, which follow the ack check, the slot state and
the classify stage. The gates now open whenever a resend request could leave,
from flops only, and each row holds under its own select, so every register
loads in the same cycles as before. The ten bench runs pass and the tracker's
mutants are unchanged (28 of 30 and 20 of 20).

The tracker was rebuilt through the clock tree on 8 threads (synthesis 112 s,
floorplan 121 s, placement 228 s, clock tree 372 s). The figures before and
after are given below (``runs/reports/are_tracker_place_r07.txt`` and
``runs/reports/are_tracker_cts_r07.txt``).

======================== ================ ================
figure                   R06 (before)     R07 (after)
======================== ================ ================
cells at synthesis       19,003           19,013
setup WNS SS, placed     +9.8 ps          +17.2 ps
setup WNS / TNS SS, tree -12.5 / -25.2 ps -1.0 / -1.0 ps
setup WNS FF, tree       +155.7 ps        +216.6 ps
hold WNS SS / FF, tree   +42.1 / +19.3 ps +42.0 / +19.3 ps
hold buffers             3,540 (+7.9%)    3,540 (+7.9%)
SLVT share, tree         2.7%             2.4%
======================== ================ ================

The worst path still ends at a resend gate (``g_missing[3]``), now through
its other enable term, the load of a resend scan's missing-children row,
which also follows the classify stage. A register on the scan result ahead of
the load would remove it and is the next change to make. The detailed route
of R06 was stopped when this run replaced its database.
