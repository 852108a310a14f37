=============================================
R17: lane placement bands, margins and rebuild
=============================================

The lane was built again from placement with ``make flow-are_lane-eco
FLOW_CORES=8``, after the changes below. The tracker's full sign-off was run
again (``signoff run signoff/are_tracker.toml -j 2 --record``) against the
new locked limits and after the bench changes of R18: SIGNOFF PASS both
times, with every figure in ``runs/signoff.csv`` unchanged, IR within the new
0.6 % share at 0.42 %.

Cause of R15's setup miss
=========================

R15 read -14.6 ps at global route, but that figure was the repair's own,
before the reroute of what it changed. The same stage's last line was

::

   [INFO FLW-0009] Clock clk slack -92.245

so global route and the extracted result (-102.8 ps) agree within 10 ps.
The loss came from wires that were long on both: ``sum_s5[70]`` was routed
102 um for an HPWL of 22 um, and 253 nets were routed more than twice their
HPWL plus 15 um, 16 mm in excess. Their global-route guides already ran
round ``g_memory[0]``: the register files block M1 to M4, and two adders
(``g_adder[2]`` with 4,707 cells and ``g_adder[6]`` with 4,666) had been
placed in the bands west and east of the macros, while their operand and
bypass flops sat in the pin channels. The clock-slew miss of R15 had the
same cause: the leaf of ``addend_s5[215]`` sat in a channel and its sinks in
the south-east band, 101 um of wire.

Placement bands
===============

``flow/are_lane/band_blockage.tcl`` puts placement blockages over those
bands for global placement, and ``band_release.tcl`` lifts them before
legalization, since tap cells lie under them. Three forms were compared by
a global route of the placement (``global_route``, then
``estimate_parasitics -global_routing``, ideal clocks):

============================== ============ ============== ==============
placement                      WNS (ps)     TNS (ns)       M2 usage
============================== ============ ============== ==============
R15, no blockage               -213.6       -15.7          54.2 %
whole bands blocked            -64.8        -4.9           48.1 %
bands less a 9 um edge strip   -93.8        -6.5           52.8 %
and a 9 um gap under the tops
============================== ============ ============== ==============

With the whole bands blocked the rest packed to 75-99 % per 10 um bin, and
after the tree global routing did not converge (5,475 overflowing gcells
after 60 extra iterations, NDRs dropped); that run was stopped. The strip
and gap leave room, and global routing after the tree converged with no
overflow. An inclusive region for the adders was tried first and dropped:
global placement treats a region as a fence for every other cell, so the
rest of the lane went into the bands and HPWL doubled.

Hold margins
============

5,279 of R15's 6,963 hold buffers sat on scan inputs. A scan hop is a
flop-to-flop path inside one tree, and the 20 ps port margin put a buffer on
nearly every hop. Repair now runs at ``LANE_SCAN_HOLD_MARGIN`` (5 ps), and
``flow/are_lane/port_hold.tcl`` raises every path that does not end on a
scan input to the 20 ps of ``HOLD_SLACK_MARGIN``. After the tree this gave
3,575 + 1,172 hold buffers, against 7,134. At 10 ps the repair inside global
route stopped on GRT-0232 (88 overflowing gcells in the channel by
``g_memory[0]``, where the hold buffers of the scan hops of ``clk_sum_s8``
gathered); global route now keeps such local overflow for the detailed
route (``-allow_congestion``).

The remaining hops fail hold because leaves of one gated tree differ: in
``clk_sum_s8`` one leaf buffer gave 18 ps and its neighbour 37 ps at FF, and
the registers behind ``u_bypass/u_gate_operand`` spread from 188 to 239 ps.

Global route
============

Every failing endpoint is repaired at global route, with 20 ps of setup
margin (``grt_margins.tcl``), and a second round after the reroute
(``grt_repair.tcl``):

============================================ ============ ============
step                                         setup (ps)   hold (ps)
============================================ ============ ============
after the tree, global-route parasitics       -172.6       n/a
stock repair, before its reroute             +2.7         n/a
after the reroute                            -6.8         -12.0
second round, after its reroute              -3.1         +4.6
============================================ ============ ============

Wire length 338,047 um (R15 345,352 um), no overflow.

Detailed route and ECO
======================

The detailed route took 78 minutes on 8 threads and ended with 0
violations (17 were left from the 8th to the 19th iteration). The ECO stage
found -12.2 ps of setup at SS, -5.2 ps of hold at FF and 19 slew misses on
the extracted database, repaired them to +15.3 ps, +10.0 ps and none on its
estimate, and removed the wires of 219 nets (R15: 1,587). Its route stopped
once on DRT-1231 (``sum_s6[255]``'s SE pin), rerouted the scan enable net and
ended with 0 violations after 37 minutes. Its own reading after the route was
-28.5 ps of setup at SS and 16 slew misses.

Sign-off
========

``signoff run signoff/are_lane.toml -j 4 --record`` on the ECO database:

::

   FAIL  slack        35 of 37 items passed, 643 s
         fail setup/func/SS: -0.028486 ns (at least 0), addend_s5[217]$_DFF_P_/QN
              to u_bypass/operand_s5[210]$_DFF_P_/D; 32 of 6086 endpoints miss, by 0.3698 ns in all
   OPEN  clocks       8 of 10 items passed, 795 s
         fail slew/func/TT: 71.544 ps (at most 60), u_in.addend_s4[223]$_DFF_P_/CLK; 1 of 2875 pins over
   OPEN  electrical   11 of 13 items passed, 643 s
         fail slew/func/FF: 16 pins over; worst _5405_/B 0.3332 ns (at most 0.32)
   SIGNOFF FAIL are_lane (not signed off): 25 passed; failed: slack; open: clocks, electrical

========================== ===================== =====================
figure                     R15 (before ECO)      R17 (after ECO)
========================== ===================== =====================
setup WNS, func, SS        -102.8 ps (53 ends)   -28.5 ps (32 ends)
hold WNS, func, FF         -6.6 ps (1 end)       +8.4 ps
clock slew, TT             94.6 ps (11 pins)     71.5 ps (1 pin)
pins over the slew limit   47 (worst 0.369 ns)   16 (worst 0.333 ns)
static IR drop             0.341 %               0.341 %
cell area                  6,168 um2             6,104 um2
wire length                257,754 um            261,890 um
power, workload            38.2 mW               38.2 mW
========================== ===================== =====================

IR, DRC, LVS, routing, equivalence, gate-level simulation, coverage and the
mutants pass. The hold row of ``signoff/pending`` was removed, since nothing
fails under it. The setup loss of the ECO's reroute (from +15.3 ps on its
estimate to -28.5 ps) is on the same accumulate loop, now between
``addend_s5`` and the bypass operands.

A second ECO round was tried as a stage of its own (``eco2``: the ECO
script on the first round's result, with 25 ps of setup margin). Its repair
stopped twice, once as is and once after a fresh global route of the
database, on

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'g_adder\[4\].u_fadd/_3088_/Y' and net 'g_adder\[4\].u_fadd/_2281_' at grid
   (77805, 57855): found route to 1 pins, expected 5

and the stage was taken out again. The lane's last stage stays ``eco``.
