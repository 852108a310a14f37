===========================================
R06: tracker clock tree and global route
===========================================

``make flow-are_tracker-route`` took the placed tracker of R03 through the
clock tree and global route on 4 threads (clock tree 368 s). The register
files' clock pins came off the macro tree before the tree was built and were
hung on two buffers fed from a leaf of the register tree afterwards
(``post_cts: 4 register-file clock pins on 2 buffers``).

Hold repair after the tree started from 2,003 failing endpoints (worst
-94.7 ps, at the context macro's ``raddr_in[3]``) and ended with none,
inserting 3,540 hold buffers (+7.9% of the area, against the 10% limit). Most
of them sit on scan inputs and on the macro address pins, which need 50 ps of
hold.

The figures after the tree are given below (``runs/reports/are_tracker_cts.txt``).

================== ==============================
figure             value
================== ==============================
setup WNS / TNS SS -12.5 ps / -25.2 ps
setup WNS FF       +155.7 ps
hold WNS SS / FF   +42.1 / +19.3 ps
SLVT share         2.7% of cells
global route       no overflow, 30.8% of M2 to M5 tracks used
================== ==============================

The setup miss is a clock gating check: from the ack register
``u_ack.data_q[1]`` through the ack match, the slot state and the classify
stage into the enable of the resend clock gate ``u_messages/g_missing[1]``.
That enable is computed in the same cycle as the slot change it follows, so
the path crosses three units. The fix belongs in the RTL (register the
gate's enable one cycle earlier or take it from a flop), and is not made yet.

Global routing found no overflow (``runs/reports/are_tracker_grt.txt``).
Detailed routing was started on the same database and stopped in its first
pass when R07 replaced the database.
