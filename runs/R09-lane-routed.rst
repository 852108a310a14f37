=================================================
R09: lane routed to GDS and signed off in full
=================================================

The placed lane of R02 was taken through its clock tree (4 threads,
1,140 s), global and detailed route (8 threads, 9,973 s, of which the
detailed route took 7,733 s), finishing and stream-out (4 threads, 316 s)
with ``make flow-are_lane-gds``, and judged by ``signoff run
signoff/are_lane.toml -j 4 --record`` (report of 22:07, 2,007 s).

After the tree, repair met setup (+0.07 ps at SS on the flow's estimate) and
hold with 20 ps of margin, inserting 6,971 hold buffers (+7.5% of the area).
Global route had no overflow, with M2 at 58% and M3 at 46% of their tracks.
Repair on the global-route parasitics left -8.4 ps on 33 endpoints of the
FP32 add stage (``operand_s5`` to ``sum_s6``). The detailed route took 12
passes to reach 0 violations (19,166 after the first, 3,475, 3,021, 185, 41,
then a spacing violation of one net to the corner of register file 3, which
held for four passes).

Sign-off failed on four checks.

* ``slack``: setup -20.2 ps at SS in ``func`` (13 of 6,086 endpoints, TNS
  -118 ps), from ``u_bypass/operand_s5[219]`` to ``sum_s6[219]``; hold
  -3.5 ps at FF (3 endpoints, ``u_bypass/sum_s7[210]`` to ``sum_s8[210]``). The
  extracted wires are slower than the global-route estimate in the adder.
* ``electrical``: 182 pins over the 0.32 ns slew limit at SS, worst 0.406 ns.
  They hang on two inverters (``_5395_``, INVx8, 74 loads; ``_5403_``, INVx13,
  81 loads), whose routed nets are longer than repair saw at placement.
* ``clocks``: clock slew 98.2 ps against 60 ps at TT on 7 flops. Flop
  ``u_bypass/sum_s8[152]`` was placed 22 um from its leaf buffer
  (``clkbuf_leaf_9_u_bypass/clk_sum_s8``, BUFx24, 19 sinks near x = 102 um),
  in the pin channel of the east register-file pair.
* ``ir``: 1.09% (7.65 mV) on VDD at the register files' clock buffer
  ``clkbuf_regfile_1`` in the west pin channel, against 1%. VSS is at 0.77%.
  The pin channels hold the register files' address, data and clock cells
  between two macros, under the same 5.4 um strap pitch as the rest.

The first three are repaired on the routed database by the ECO stage (R10).
The drop needs finer M5 straps over the pin channels, which changes the
floorplan and needs the lane rebuilt.

The other 24 checks passed, among them DRC (0 violations), LVS, the gate-level
runs from four starts, coverage (100% of lines and branches through the top
bench) and mutants (30 of 30 and 19 of 20). The figures are given below
(``runs/reports/are_lane_signoff.txt``).

========================== ================================
figure                     value
========================== ================================
placed cells               55,248 (7,231 hold buffers)
utilization                64.9% of the core
setup WNS, func, SS / FF   -20.2 ps / +171.6 ps
hold WNS, func, SS / FF    +45.4 ps / -3.5 ps
clock latency / skew, SS   285 ps / 106 ps
port skew                  19.8 ps (limit 58.8 ps)
power, workload at 850 MHz 38.1 mW (24.8 mW in the register files, estimate)
static IR drop             1.09% VDD, 0.77% VSS (limit 1%)
routing, DRC, LVS          0 violations, clean, clean
========================== ================================

The hold buffers are 8.54% of the cell area and SLVT cells 12.5% of the cells
(``scripts/cell_shares.py``). The skew of 106 ps inside the lane alone is
over the 30 ps share that the specification gives a partition, and over the
100 ps for all levels together; the tree builder balances the 16 gated
branches against the free ones only coarsely. This is not repaired yet. The
routed layout is ``runs/pictures/are_lane_route.png``.
