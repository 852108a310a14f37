==============================================================================
R26: make signoff from a clean checkout at c3cb721, in one invocation
==============================================================================

``make signoff`` was run once, from 18:13, in a clean clone of the
repository at commit c3cb721 with an empty build folder. The clone was not
moved and no step was run by hand. Commit c3cb721 adds a wire-length bound
to the top's repair at global route (``flow/are_top/grt_margins.tcl``,
``grt_port_hold.tcl``), the fifth attempt at the top's slew miss (R25: 16
pins over 0.32 ns at SS, worst 0.3772 ns). The partitions' flow inputs are
those of R25.

This record is written while the run goes on; each section says what had
ended when it was written.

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

At 21:42 the top's detailed route was running (10 minutes in, 4,311
violations after its first iteration); its global route had repaired as
the second trial did, figure for figure (64 and 141 nets held out of the
bound, 1,612 + 4 and 540 buffers, 77 + 148 + 546 hold buffers).
