==============================================
R19: top on the final partitions, own settings
==============================================

The top was built by ``make top-eco TOP_PARTITION_STAGE=6_final
TOP_CORES=8`` on the lane of R17 (its ECO database) and the tracker of R17,
with views written one corner per session. Three changes went in first:

* Clock tree (``flow/are_top/post_cts.tcl``). The tree builder hung 11 to
  13 leaf buffers on branch nets up to 160 um long, so the registers behind
  one gate spread by 84 to 162 ps at SS, and the leaf delays that padded
  early leaves up to the latest port register were cells, which shrink at
  FF while the wire delay they balance does not. Branch nets that feed three
  or more leaf buffers over more than 50 um are now split by load group, leaf
  delays go ahead of the leaf buffer and are balanced without derate, and
  partition clock pins are capped at 580 ps. On the R16 placement the worst
  group spread fell from 38 to 20 ps at SS and the hold endpoints before
  repair from 7,603 to 4,484.
* Hold margins. 3,021 of 3,450 scan hops within one leaf took a hold buffer
  at the 20 ps margin, though none missed hold. Those hops are repaired to
  10 ps after the tree (``TOP_SCAN_HOLD_MARGIN``), and every scan hop to
  10 ps at global route, with every other path raised to 20 ps after it
  (``grt_margins.tcl``, ``grt_port_hold.tcl``).
* Each scan chain reaches its ``scan_out`` through a port buffer of its own
  (``scan_stitch.tcl``), since the chains are stitched after the ports are
  buffered.

A trial of the same flow on the lane of R15 (views written from a copy
named ``6_final.odb``) ran to the route first and checked the scripts: 2,053
hold buffers after the tree (R16: 6,608) and 7.16 % of the cell area in hold
buffers after the route (R16: 19.3 %).

The lane's views in R16 were written with an ideal clock and no SPEF,
because ``partition_views.tcl`` takes the stage from the file name and the
copy was named ``are_lane_6_final.odb``; R16's partition-related figures
rest on those views. Views written by make come from ``6_final.odb`` and
are routed views.

Flow
====

Place 218 s, clock tree 171 s, route 2,377 s, final 132 s on 8 threads.
The flow's own timing (``stage_timing.tcl``, one corner a session):

============ ================ ================
stage        setup SS (ps)    hold FF (ps)
============ ================ ================
placement    +10.6            0.0
clock tree   +0.4             +12.5
routed       +42.7            -7.3 (17.6 TNS)
============ ================ ================

Hold buffers are 8.77 % of the routed top's cell area (3,259 cells of
20,112, ``scripts/cell_shares.py``). By path class: 920 on scan hops, 772
from top registers to logic inputs, 379 on top logic, 361 from input ports
and 359 from partition outputs. SLVT cells: none.

Sign-off before the ECO
=======================

The ECO stage had not finished its route when this was written, so sign-off
judged the routed database before it, through a copy of the top's
configuration that names the ``base`` files (``signoff run
build/trial/are_top_r19_base.toml -j 6``, no record):

::

   FAIL  slack        24 of 30 items passed, 184 s
         fail hold/func/FF: -0.007294 ns (at least 0), ctb_data[399] to
              u_ingress.beat_data[399]$_DFF_P_/D; 7 of 10039 endpoints miss
         fail hold/func/SS: -0.006746 ns (at least 0), ack_data[28] to
              u_ack.tracker_ack_data[28]$_DFF_P_/D; 2 of 10039 endpoints miss
   FAIL  electrical   7 of 13 items passed, 183 s
         fail slew/func/SS: 90 pins over; worst u_ingress.beat_data[401]$_DFF_P_/D 0.4769 ns
   FAIL  ir           0 of 2 items passed, 580 s
         fail drop/VDD: 3.4411 % (at most 2.4), 24.1 mV at u_lane0 (86.382, 149.634)
         fail drop/VSS: 3.518 % (at most 2.4), 24.6 mV at u_lane2 (86.19, 48.584)

Setup is met at every corner and mode, and the clocks check passes (port
skew and clock slew), setup at +42.7 ps at SS. DRC passes on the top's own
GDS (160 of the die's 800 windows drawn; the M6.W.2 markers of R13 are
gone), and ``levels`` passes for the tracker and fails for the lane, whose
own run fails. Power with the workload's activity is 178.1 mW. LVS, routing,
equivalence, gate-level simulation, the bench, coverage, mutants, crossings,
constraints and power pass.

========================== ===================== =====================
figure                     R13                   R19 (before ECO)
========================== ===================== =====================
setup WNS, SS              -52.8 ps              +42.7 ps
hold WNS, FF               -22.1 ps              -7.3 ps (7 ends)
clock port skew, slew      fail                  pass
pins over the slew limit   266                   90
hold buffers, cell area    23.8 %                8.77 %
scan outputs unbuffered    4                     0
static IR drop             3.71 % / 5.25 %       3.44 % / 3.52 %
========================== ===================== =====================

IR
==

The drop peaks at the middle of the lanes' 0.12 um M5 strap pins. Sign-off
ties each partition's current to the centre of every supply-pin rectangle,
so each lane drives 54.5 mA through the midpoints of its 29 VDD straps to
the nearest M8 via stacks. On copies of the R16 trial, with the partitions'
power held at their own runs' figures, one part at a time made lossless
gave (VDD / VSS, mV; 24.1 / 24.7 as built):

=============================================== ================
part made lossless                              worst drop
=============================================== ================
the partitions' M5 pin straps                   9.5 / 9.6
the M8 and M9 mesh and its vias                 14.3 / 13.0
the M8 to M5 via stacks                         20.4 / 20.8
=============================================== ================

Sign-off's ``ir`` check on copies with wider partition straps, the top grid
unchanged, read 2.44 / 2.56 % at 0.216 um, 2.11 / 2.22 % at 0.312 um and
1.96 / 2.09 % at 0.408 um. Halving the M8 pitch alone read 2.84 / 3.04 %.
Straps of 0.312 um take about 7 % of the partitions' M5 tracks, against
about 8 % used now. Both partitions must be rebuilt for that; it was not
done in this run. A 16 um bump pad in place of the single feed point read
2.72 / 2.70 %; the bump map of the integration notes was left as it is.

While the lane's own sign-off folder was missing, sign-off's ``ir`` check of
the top counted every lane at 0 mW and passed, without a failure or a note
on it. Every IR figure here comes from a run made after the lane's own
sign-off.

Not run
=======

The top's ECO stage (its route was in a second round when this record was
written), sign-off on the ECO database, the flat timing and flat clock
report on these databases, and the scan shift simulation.
