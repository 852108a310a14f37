===================================================
R10: top trial through clock tree, route and GDS
===================================================

The top's back-end stages (``top-cts``, ``top-route``, ``top-final``,
``top-gds``, commits 8319d47 and 3ea60d0) were tried in a separate build
folder (``TOP_BUILD=build/top_trial``) on views of the partitions' clock-tree
databases (``TOP_PARTITION_STAGE=4_cts``), on 4 threads. These views are
within about 20 ps of the routed partitions' (the tracker's routed view is
17 ps earlier). The run is a trial: its figures do not count for sign-off,
and no ``signoff run`` was made on it.

Two faults were found and fixed on the way. The partition views estimated
parasitics while the clock was still ideal, which leaves the clock nets
without wires, so the lane's tree read 70 to 110 ps short; the clock is now
propagated first. Hold repair after the tree stopped with RSZ-0060 at the
default cap of 20% of the instances, and may now add up to 50%. In synthesis
the top's eight reset-tree registers are now mapped to single-bit flops and
kept, so each partition's ``rst_n`` has its own net.

Times were: clock tree 4 min 33 s, global route 30 min (20 of them hold
repair), detailed route 2 h 24 min (16.3 GB; 4,703, 466, 112, 2 and 0
violations in five passes), finish 5 min, GDS 28 s. Global route used 10.4%
of the tracks with no overflow. The partitions' GDS merged without orphan
cells.

The results are given below (``runs/reports/are_top_trial_6_final_SS_func.txt``
and ``..._FF_func.txt``, from ``flow/are_top/stage_timing.tcl`` with the
flow's own extraction).

=========================== ===================== =====================
figure                      after the tree        routed (6_final)
=========================== ===================== =====================
setup WNS / TNS, SS         -86.8 / -344 ps       -82.4 / -287 ps
hold WNS / TNS, SS          +15.7 / 0 ps          -5.4 / -6.4 ps
setup WNS, FF               +143 ps               +144 ps
hold WNS / TNS, FF          -55.7 / -209 ps       -14.6 / -21.1 ps
insertion, latest sink, SS  622 ps                600 ps (limit 595)
skew, all sinks, SS         239 ps                248 ps (limit 100)
hold buffers                17,946 (30% of the top's own cell area)
=========================== ===================== =====================

The top's registers arrive from 352 to 600 ps and the partitions' sinks from
371 to 529 ps. The seven large clock-gated groups of the ingress and egress
(about 550 flops each) are placed half in a strip and half in the middle
column, about 240 um apart, so each gate's tree spreads by about 100 ps, and
the tree builder delays every branch to the slowest. The partitions are
balanced to their latest sink rather than their mean.

Most hold buffers are on scan-shift paths: the chains are stitched by
location and join ingress and egress flops across that skew (160 ps on one
link at FF). The worst setup path runs from the port ``res_ready`` into the
enable of the egress skid gate ``g_skid[3]``, which is clocked at about
230 ps against port budgets counted from the mean arrival of about 523 ps.
The remaining hold misses are on the inputs ``cmsg_ready`` and ``ctb_valid``,
whose registers sit 100 to 190 ps after the mean arrival.

The fixes are placement regions for the strips' gated groups, chains ordered
by clock gate, and a balanced trunk to the partitions. None is made yet. The
routed trial is ``runs/pictures/are_top_route_trial.png``.
