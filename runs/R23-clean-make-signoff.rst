==============================================================================
R23: make signoff from a clean checkout; the top's global route on fitted RC
==============================================================================

``make signoff`` was run once in a clean clone of the repository with an
empty build folder, started at 01:58 at commit 7ab6947. While the
partitions built, two commits changed the top's flow only (1b87b42: layer RC
and fanout bound at the top's global route; c9bb383: the ECO's lane clock
balancing and slew-round fixes) and the clone was moved to c9bb383 before
any top or ECO stage had started (02:44 and 02:53; the lane and the tracker
were then in their route stages). The partitions' stage keys before the ECO
are the same at both commits; the lane's ECO stage key changed with
eco.tcl, and that stage ran at c9bb383.

Diagnosis of R22's two top misses, on R22's databases
======================================================

Hold on ack_valid into u_ack.tracker_ack_valid (-3.9 ps at FF in sign-off)
--------------------------------------------------------------------------

The stage's own view at global route (``5_1_grt.odb`` routed globally again,
one corner, FF, func mode) read this path at +76.0 ps; sign-off's SPEF read
-3.9 ps. Three terms differ:

* data: the input net of ``ack_valid`` runs 132 um from the east pin
  (395, 96) to its input buffer ``input63`` (263, 96). The global route's
  estimate gave it 24.4 fF of wire, the extraction 12.6 fF; the path from
  the port to D took 124 ps on the estimate and 69 ps extracted;
* reference: the budgets count from the mean clock arrival, 361.5 ps at FF on
  the estimate and 313.1 ps extracted;
* capture: the flop's clock at 370.2 ps on the estimate, 351.8 ps extracted.

So the input-port hold round at global route (50 ps margin) saw no need for
a buffer on this path.

Fitting the platform's layer RC to sign-off's extraction of R22's routed top
(``flow/are_top/fit_layer_rc.py``: routed length on each layer of each net
from ``route_lengths.tcl``, against sign-off's SS SPEF; 3,375 nets of 20 um
or more, median error of the fitted net capacitance 14.6 %):

.. list-table::
   :header-rows: 1

   * - Layer
     - platform C (fF/um)
     - fitted C
     - platform R (ohm/um)
     - fitted R
   * - M2
     - 0.185
     - 0.157
     - 46.2
     - 29.8
   * - M3
     - 0.154
     - 0.127
     - 36.3
     - 31.8
   * - M4
     - 0.189
     - 0.179
     - 20.3
     - 18.0
   * - M5
     - 0.172
     - 0.167
     - 19.3
     - 19.1
   * - M6
     - 0.176
     - 0.132
     - 11.9
     - 11.9
   * - M7
     - 0.147
     - 0.150
     - 12.5
     - 12.7

Slew on the egress strip's scan-enable pins (69 pins, 0.444 ns at SS)
---------------------------------------------------------------------

Net ``net4911``: ``place4912`` (BUFx6f_ASAP7_75t_R, not LVT as the R22
pending row said) drives 94 SE pins within 20 um, 112 fF of pin and 11 fF
of wire at SS. The slew comes from the driver's load, not from the wire, so
the estimate saw it too (0.436 ns at global route, 0.177 ns at the tree
stage on the placement estimate) and the global route's repair_design did
not buffer it: it had no wire long enough to split and kept the driver.
The ECO's slew round found no instance for any of these pins (FLW-0969:
the database keeps the escapes of bus-bit brackets), so the driver was
never swapped.

Trial at global route (R22's placement and tree, build/top_try)
---------------------------------------------------------------

``grt_margins.tcl`` now sources the fitted ``layer_rc.tcl`` and bounds
fanout at 24. Global route stage at three threads on R22's ``4_cts.odb``:
repair_design found 130 slew and 226 fanout violations and inserted 546
buffers in 338 nets (R22: 255 slew, 325 buffers); the repair of timing 57
hold buffers (R22 19); the input-port round 387 endpoints under 50 ps and
481 hold buffers (R22 321 and 510). On the stage's own view (one corner,
fitted RC):

* no SE pin over the slew limit at SS; two pins left over it on the
  estimate (``place4571/A`` 349 ps, ``place4730/A`` 338 ps, long two-pin nets
  across the lanes, whose kind R22's sign-off passed);
* ``ack_valid`` now passes five hold buffers, +86.3 ps at FF on the estimate;
* no input-port endpoint under 30 ps of hold at FF;
* worst setup at SS -27.9 ps on ``cmsg_ready`` into the credit queue's clock
  gates (R22's global route on the same view: -93.4 ps on the same paths,
  +10.2 ps in R22's sign-off).

Trial of the ECO on R22's routed top
------------------------------------

The lanes' clock pins arrived at 237.4, 242.6, 235.3 and 231.3 ps at SS in
the ECO's view (11.3 ps apart; 10.8 ps in the flat clock report), because
the tree step delays each pin in steps of 21 to 43 ps and stops within
10.5 ps of its aim. With the lane's own spread of 93.3 ps this gave the
104.1 ps core skew. Swapping the buffers that drive one pin alone to RVT,
one at a time where it narrows the spread most, gave 243.4, 242.6, 241.3
and 239.5 ps (3.9 ps apart). A first version that only aimed each pin at
the latest without passing it left 6.3 ps.

With the slew round's instance lookup mended, the first trial swapped 187
cells: a partition pin's "driver" is the partition, whose input drivers it
then swapped to faster flavours, SLVT among them, which the top's flow does
not use. The round now skips partition pins and keeps to ECO_FLAVOURS
(R L at the top): 19 swaps in two rounds.

The lane's ECO stage run again with the new eco.tcl on R22's routed lane
(three threads) gave the same 377 swaps as R22's.

The make signoff run
====================

``make signoff`` in the clone, with the build folder a link to an empty
folder, the lane's and the tracker's builds side by side at eight and four
threads, the top's at eight, each level's sign-off at four cores:

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
     - Result
   * - build-are_tracker
     - pass
     - 5,038 s
     - netlist byte for byte R22's
   * - run-are_tracker
     - pass
     - 647 s
     - SIGNOFF PASS, 29 checks; setup +6.9 ps SS, hold +12.8 ps FF, IR 0.360 %
   * - build-are_lane
     - pass
     - 7,137 s
     - route to 0 violations; ECO 214 s, the same 377 swaps as R22; final
       netlist byte for byte R22's
   * - run-are_lane
     - pass
     - 909 s
     - SIGNOFF PASS, 29 checks; setup +7.6 ps SS, hold +5.8 ps FF, IR 0.355 %
   * - build-are_top
     - pass
     - 4,451 s
     - views, floorplan, placement and tree as R22 (the global route's repair
       equals the trial's to the buffer); route stage -8.0 ps setup SS and
       +10.4 ps hold FF on its own view; ECO 47 swaps, +11.6 ps setup
   * - run-are_top
     - stopped
     -
     - see below

The top's global route inserted 546 buffers for 130 slew and 226 fanout
violations, 57 hold buffers in the stock repair and 481 in the input-port
round (387 endpoints under 50 ps), as in the trial. After the detailed
route the stage's own view (one corner, sign-off's modes) read -8.0 ps of
setup at SS, from ``u_cmsg.u_resend_queue.read_ptr[1]`` into
``u_cmsg.out_fields[25]`` through four BUFx2 stages that the fanout bound
had built (fanout8956, 8955, 8925, 8924), and +10.4 ps of hold at FF. The
ECO balanced the lanes' clock pins from 231.0 to 242.2 ps (11.3 ps apart)
to 239.2 to 242.2 ps (3.1 ps), and swapped 47 cells in all; the stage's
view then read +11.6 ps of setup at SS.

Sign-off of the top (run by hand, -j 12, 1,560 s): 27 checks passed, setup
+11.6 ps at SS, hold +10.4 ps at FF (R22: -3.9 ps), clocks pass (latency
509.7 ps, skew 63.4 ps, port skew 38.9 ps, clock slew 37.5 ps), DRC 0 on 160
of 800 windows, LVS clean, IR 2.19 % at the worse rail, 20,938 cells, power
179.3 mW. The verdict was FAIL only because the pending hold row named
nothing that failed (the slack check asks for it to be removed). Slew: 12
pins over 0.32 ns at SS (R22: 69), none of them a scan enable now; the worst
is ``place4725/A`` at 0.4505 ns, the input of a repeater at the far end of
net2476, 287 um from ``wire2477`` in the west strip to the middle channel
on M5 and M6, across a lane, where no rows lie; ``wire3455/A`` at 0.429 ns
ends net4946, 152 um on M2 from the tracker's channel to the east strip.
An STA session on the ECO database with sign-off's SS SPEF gives the
same figures: net2476 carries 59.9 fF of wire, its driver's output slew is
17.9 ps and the slew at its far end 450.5 ps, so the wire's RC sets it.
These nets were over the limit on the global route's own view too
(``place4571/A`` 349 ps, ``place4730/A`` 338 ps in the trial), and its
repair could not put a repeater where no row lies. The fitted M2 resistance
(30 against 46 ohm/um) makes M2 cheaper for the layer assignment by
resistance, which may have put net4946 there; not measured.

The pending rows were brought to this run (hold removed, slew and record
rewritten) and the top judged again in full (``--out
build/signoff/are_top_final``, -j 12): SIGNOFF OPEN, 28 checks passed, open: electrical (the 12 slew pins) and
record, 1,369 s. Excerpt ``runs/reports/are_top_signoff.txt``; it lacks the
global route's congestion section (MISSING in the excerpt), because the
stray build below removed the top's ``5_1_grt.log`` and rewrote
``route.log``. The figures of that global route quoted above were read from
``route.log`` at 04:22, before that.

Own checks (``make -k own-checks CHECK_FROM=signoff``, 1,707 s): every one
passes. Flat timing: func SS setup +7.0 ps, hold +21.2 ps; func FF setup
+216.5 ps, hold +5.8 ps; shift passes. Flat clocks: latest insertion
558.5 / 435.9 / 366.8 ps and skew over all 18,738 core sinks 96.3 / 91.7 /
88.6 ps at SS / TT / FF (R22: 104.1 ps at SS). Hold buffers: lane 7.00 %,
tracker 8.30 %, top 9.10 % of cell area (whole engine 7.37 %: 2,301 of
31,211 um2); SLVT 13.69 %, 3.20 %, 0 %. Scan: 25 of 25 chains shift;
four-state reset passes. Excerpts: ``runs/reports/flat_timing.txt``,
``flat_clocks.txt``, ``scan_and_reset.txt``, ``port_slack.txt``.

Release runs of the partitions (``signoff run --release``, -j 3, own
``--out``): are_lane SIGNOFF PASS (1,222 s), are_tracker SIGNOFF PASS
(968 s). The top was not run with ``--release``: an open item fails it. A
first try with ``--release --record`` stopped at once (SIGNOFF ERROR: the
record is written in a run of its own).

Hand-off: ``make handoff-are_lane handoff-are_tracker`` in the clone
(335 s), then ``make handoff-are_top check-pin-orders
check-pin-orders-fails`` (121 s), wrote every view of the three levels;
the pin orders agree (1,431 pins of five instances within 1 nm) and the
failure case fails as it must. ``doc/pins/are_top.pins`` is the top's pin
order from it; the partitions' equal the committed ones.

Cells: 4 x 54,167 + 23,715 + 20,938 = 261,321 placed and routed.

Picture: ``runs/pictures/are_top_route.png``, ORFS's final routing image of
the top's ECO database, scaled to 1,200 pixels with 64 colours by
ImageMagick. The lane's and the tracker's pictures of R22 stand, as their
layouts are R22's.

Interruption of the top's sign-off step, and how the run was finished
---------------------------------------------------------------------

At 05:11, with every build step and the partitions' sign-off steps passed
and the top's sign-off step running, ``make top-picture
TOP_PICTURE_STAGE=6_final`` was started in the clone to draw the routed top.
Without ``TOP_PARTITION_STAGE=6_final`` on its command line the top's stage
keys are those of a top over the partitions' placed databases, so make
began to build that top: it rewrote the partition views in
``build/top_flow/views`` (05:12 to 05:13) and the top's databases of
synthesis, floorplan, placement and tree in ``results/.../base`` (05:13 to
05:25), and was stopped at the start of the route stage. The routed
databases (``5_*``, ``6_*`` of base, every file of the ECO variant) and the
partitions' results were not touched.

The top's sign-off reads the partition views, so both top sign-off runs then
in progress (the step's, at four cores, and a ``--record`` run) were stopped
and are not counted. ``make top-views TOP_PARTITION_STAGE=6_final`` wrote the
views again from the partitions' final databases; all eight files equal
R22's byte for byte (the partitions' netlists equal R22's, below).

Running ``make signoff-step-run-are_top`` to finish then showed that the
step targets rebuild from their prerequisites: make started the lane's ECO
stage again, whose stamp carries the key that make computed when the lane's
build began at 7ab6947, while the stage itself read eco.tcl of c9bb383 when
it ran (its swaps equal R22's and the trial's, above). It was stopped
before it wrote a file (the ECO variant's files keep their 03:55 to 03:57
times). The last three steps were then run by their own commands:
``signoff run signoff/are_top.toml -j 12``, ``make -k own-checks
CHECK_FROM=signoff`` and ``make records``.

So this is one make signoff from a clean checkout for the build of every
level and the partitions' sign-off, with the top's sign-off, the own checks
and the excerpts run by hand on its results; the stamps that make would
read at c9bb383 do not match every result (the lane's ECO stamp, and the
top's stamps from the floorplan to the route, which the stray build
replaced).
