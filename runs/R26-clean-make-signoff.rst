==============================================================================
R26: make signoff from a clean checkout at c3cb721, in one invocation
==============================================================================

``make signoff`` was run once, from 18:13 to 23:14, in a clean clone of
the repository at commit c3cb721 with an empty build folder. The clone was not
moved and no step was run by hand. Commit c3cb721 adds a wire-length bound
to the top's repair at global route (``flow/are_top/grt_margins.tcl``,
``grt_port_hold.tcl``), the fifth attempt at the top's slew miss (R25: 16
pins over 0.32 ns at SS, worst 0.3772 ns). The partitions' flow inputs are
those of R25.

Its summary (``build/signoff/steps/summary.txt``):

.. code-block:: text

   build-are_lane     pass   8326 s  flow: are_lane eco took 246 s
   build-are_tracker  pass   5860 s  flow: are_tracker gds took 7 s
   build-are_top      pass   5355 s  hold  wns     10.1 ps  tns        0.0 ps
   run-are_lane       pass    871 s  SIGNOFF PASS are_lane: 29 passed; ...
   run-are_tracker    pass    703 s  SIGNOFF PASS are_tracker: 29 passed; ...
   run-are_top        FAIL   2967 s  SIGNOFF FAIL are_top (not signed off): 28 passed; failed: electrical; open: record; ...
   own-checks         pass   1421 s  four_state_reset: PASS
   records            pass      1 s  run_excerpts: 3 of 3 excerpts complete

make exited with status 2: the top's sign-off step read its verdict line
(``scripts/signoff_verdict.sh``) and failed, as it should.

Trials before the run
=====================

Both trials ran the top's route and finishing stages (``make top-final
TOP_PARTITION_STAGE=6_final``) on a copy of R25's top build folder, so
from R25's tree database (``4_cts.odb``) with R25's partitions; neither ran
the ECO or the stream-out.

Wire-length bound on every net (commit 388ef7d, seven threads)
---------------------------------------------------------------

The global route's repair got ``repair_design -max_wire_length 100`` at the
30 % slew margin, and the same repair ran again after the input-port hold
round, followed by the hold rounds once more. The first repair found 772
long wires and inserted 1,618 buffers in 1,000 nets (R25: 478 in 288) in
689 s (RSZ-0065: the resizer's own optimum length for its buffers is
178 um); the hold rounds added 76 + 148 + 552 buffers (R25: 62 + 163 +
687); the repair after them found 541 long wires, nearly every one the
output of a hold buffer, and inserted 541 buffers (405 s); the hold rounds
after it found nothing. The global route stage took 37 minutes (R25's
whole route step, global and detailed, 2,448 s). Detailed route: 0
violations, 42.6 minutes.

Sign-off's electrical check on the base database (``signoff run
build/top_dev3.toml --only electrical``, 87 s): 13 of 13 items pass, no
slew over 0.32 ns at any corner, worst ``wire11576/A`` 0.2855 ns at SS
(R25: 16 pins, worst 0.3772 ns).

Setup did not hold. The route stage's own timing at SS in func mode read
-55.3 ps (TNS -654.7 ps; R25 +2.6 ps before its ECO), on ``cmsg_ready``
into ``u_cmsg.u_credit_queue.g_entry[3].u_gate_entry.u_icg/ENA``: the
bound had put a 58 ps repeater (``wire10284``, BUFx6f) on the net from the
port's input buffer. Of the 24 endpoints below zero, 16 start at
``cmsg_ready``, 6 at ``res_ready``, 1 at ``ack_valid`` and 1 inside the top
(-0.7 ps). Read again on the stage's global-route database with its own
estimate (fitted layer RC, resistance-aware global route, SS, func): -55.1
ps on the same path, so the estimate shows this cost before detailed
routing. The make signoff run started at 388ef7d was stopped while its
partitions were building, 68 minutes in.

Input-port paths out of the bound (commit c3cb721, three threads)
-----------------------------------------------------------------

The nets of paths from the input ports (less ``rst_n``, ``presetn`` and
``scan_en``, which the flow's constraints leave unconstrained) with less
than 100 ps of setup slack at SS are held untouched (``set_dont_touch``)
during the bounded repair and get the stock repair after it: 64 nets
before the hold rounds, 141 after them. The bounded repair found 768 long
wires and inserted 1,612 buffers (848 s); the stock repair on the held
nets found 2 slew violations and inserted 4 buffers; hold 77 + 148 + 546
buffers; after the hold rounds 540 long wires and 540 buffers. Read on the
global-route database as above: 6 endpoints below zero, worst -16.5 ps on
the same ``cmsg_ready`` path (R25's global-route database, read the same
way: 2 endpoints, -13.4 ps on that path; R25 routed to +2.6 ps and its ECO
to +18.4 ps), and -8.2 ps on ``u_egress.read_ptr[0]`` into
``u_egress.out_word[459]``. Its detailed route was stopped at 19:34,
before it ended: with the make signoff run's lane and tracker in detailed
routing, the three routers held 40 of the machine's 47 GB.

Partitions
==========

Both partitions came out as in R23 and R25, figure for figure: the lane
(setup +7.6 ps at SS, hold +5.8 ps at FF, 6,135.3 um2, 38.44 mW, IR
0.355 %, 54,167 cells) and the tracker (+6.9 / +12.8 ps, 3,106.2 um2,
17.31 mW, IR 0.360 %, 23,715 cells). Both give SIGNOFF PASS (29 checks).
The lane's build took 8,326 s and the tracker's 5,860 s (R25: 7,816 and
5,716 s); until 19:34 a trial's detailed route ran beside them (see above).
Release runs on the same databases, in the clone while the make run went
on, each with its own ``--out`` and ``-j 3`` (``signoff run
signoff/LEVEL.toml --release --out build/signoff/LEVEL_release``):
are_tracker SIGNOFF PASS (20:10 to 20:26), are_lane SIGNOFF PASS (20:49 to
21:09).

Top
===

Build (eight threads, 5,355 s; R25 3,352 s): synthesis 13,186 cells with
the partitions (2,035.4 um2 of its own cells), floorplan 48 s, placement
210 s, tree 179 s, route 4,216 s, finishing 182 s, then stream-out and the
ECO. The global route repaired as the second trial did, figure for figure:
64 nets of input-port paths held out of the bound, 768 long wires and
1,612 buffers in 996 nets, 4 buffers from the stock repair on the held
nets, hold buffers 77 + 148 + 546, then 141 nets held out, 540 long wires
and 540 buffers, and no hold endpoint left under its margin. Detailed
routing ended with 0 violations. The route stage's own timing on the base
database: setup -17.6 ps at SS (TNS -29.8 ps), hold +29.0 ps at SS and
+1.9 ps at FF. The ECO (swaps only): the lanes' clock pins balanced from
11.4 to 3.0 ps of spread at SS, slew rounds found no driver over the
limit, hold rounds swapped 6 cells slower, 12 cells changed flavour in
all; the ECO database read setup +4.8 ps at SS and hold +10.1 ps at FF on
the stage's own timing (R25 +18.4 / +4.0 ps).

Sign-off's electrical check alone on the ECO database, in the clone right
after the build (``--only electrical --out
build/signoff/are_top_electrical``): no slew over 0.32 ns at any corner,
worst ``wire11567/A`` 0.2871 ns at SS and 0.2281 ns at TT; worst
capacitance 7.494 fF against 23.04 fF. The electrical check itself failed
on the pending row of the slew miss, under which nothing failed any more
("nothing fails under the pending row ... remove the row"), so the row was
removed (commit 9068afc).

Sign-off in the make run (``signoff run signoff/are_top.toml -j 4``,
2,967 s): SIGNOFF FAIL, 28 checks passed. Failed: electrical, whose 13
measured items all passed (no slew, capacitance or port-buffer miss) but
whose pending row for the slew failed as stale ("nothing fails under the
pending row are_top:electrical:slew/*: remove the row"). Open: record, 16
of 21 items within 2 % (cell area 3,867.5 against the recorded 4,000.3
um2, hold +10.1 against -22.1 ps, power 180.03 against 25.14 mW, setup
+4.8 against -52.8 ps, wire 326,062 against 315,778 um; the recorded
figures were an early run's). Setup +4.8 ps at SS and hold +10.1 ps at FF
(R25 +18.4 / +4.0), hold +36.9 ps at SS; clock latency 518.3 ps, skew
59.4 ps, port skew 31.5 ps, clock slew 36.1 ps; IR 2.198 % (15.39 mV);
DRC 0; LVS passes; 22,441 cells (R25 20,904), 3,867.5 um2, 326,062 um of
wire, 180.0 mW whole engine. Excerpt ``runs/reports/are_top_signoff.txt``.

Both items were then settled as sign-off asks, in a second clone at a
later commit whose build folder is R26's (the make run's clone was not
touched): commit 9068afc removed the top's two pending rows, and
``signoff run signoff/are_top.toml --record --only
size,placement,routing,power,slack,constrained,exceptions --out
build/signoff/are_top_record -j 4`` (22:07 to 22:13, SIGNOFF PARTIAL, 7
checks passed) wrote 13 figures, committed as 6a39eb0. ``--record`` and
``--release`` cannot share a run (sign-off refuses: "write it in a run of
your own"). The release run at 6a39eb0, ``signoff run
signoff/are_top.toml --release --out build/signoff/are_top_release -j 4``
(22:14 to 23:03, beside the make run's own sign-off of the top and its own
checks): SIGNOFF PASS, 30 checks passed, with the figures above (excerpt
``runs/reports/are_top_release.txt``).

The slew miss is closed on this run: no pin over 0.32 ns at any corner
(worst ``wire11567/A`` 0.2871 ns at SS). The fifth attempt served where
the four of R22 to R25 did not, because it does not depend on the global
route's estimate of a long net's slew, which reads about half of
sign-off's figure (R25's ``place4671/A``: 170 ps estimated on the final
placement, 361 ps extracted, from 5.28 kOhm and 35.6 fF against the
estimate's 4.5 kOhm and 23.7 fF): it bounds the wire that any repeater
drives.

Own checks
==========

Step own-checks (``make -k own-checks CHECK_FROM=signoff``, 1,421 s):
every check passes.

* Flat timing: func SS setup +7.0 ps, hold +21.2 ps; func FF setup
  +243.0 ps, hold +5.8 ps; shift passes (``runs/reports/flat_timing.txt``).
* Flat clocks: latest insertion 564.5 / 440.5 / 370.7 ps at SS / TT / FF;
  skew over all 18,738 core sinks 96.9 / 91.6 / 88.2 ps (R25: 98.8 / 91.8
  / 88.7 ps) against 100 ps (``runs/reports/flat_clocks.txt``).
* Hold buffers: lane 7.00 %, tracker 8.30 %, top 8.18 % of cell area (R25
  9.20 %); the whole engine 2,293.2 of 31,514.9 um2, 7.28 % (computed
  from the step's table). SLVT 13.69 %, 3.20 %, 0 % of cells.
* Scan: 25 of 25 chains shift; four-state reset passes
  (``runs/reports/scan_and_reset.txt``).
* Port slack (``make port-slack CHECK_FROM=signoff`` after the run, 23:19
  to 23:24): equal line for line to R25's (``runs/reports/port_slack.txt``).

Hand-off
========

In the make run's clone after its top was built: ``make handoff`` (22:57
to 23:04, rc 0) wrote every view of the three levels; ``make
check-pin-orders check-pin-orders-fails`` passed (1,431 pins of five
instances within 1 nm; the planted 2 nm move fails on each lane). The pin
orders equal ``doc/pins`` byte for byte.

Cells and picture
=================

Placed and routed: 4 x 54,167 + 23,715 + 22,441 = 262,824 cells.
``runs/pictures/are_top_route.png`` is ``make top-picture
TOP_PICTURE_STAGE=6_final TOP_PARTITION_STAGE=6_final`` on the routed base
database of the make run (the ECO swaps flavours only, so its wires are
these), scaled to 1,200 pixels with 64 colours by ImageMagick.
