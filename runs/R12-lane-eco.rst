====================================
R12: lane ECO on the routed database
====================================

The ECO stage (``make flow-are_lane-eco``, ``flow/common/eco.tcl`` of commit
a539ecc, 4 threads) read the routed lane of R09 with the flow's extracted
parasitics at SS and FF, repaired slew, setup and hold, legalized only the
new and resized cells, rerouted the touched nets and finished the result in
the variant ``eco``. Its incremental detailed route started from 1,539
violations and ended with 0.

Sign-off judged the ECO database with the parasitics, slack, electrical and
routing checks only (``--only``, a copy of the lane's configuration that
names the ECO files, report in ``build/signoff/are_lane.eco``). The figures
are given below against R09.

========================== ==================== ==================
figure                     R09                  R12
========================== ==================== ==================
setup WNS, func, SS        -20.2 ps (13 ends)   -1.0 ps (1 end)
hold WNS, func, FF         -3.5 ps (3 ends)     +10.7 ps
pins over the slew limit   182 (worst 0.406 ns) 2 (worst 0.333 ns)
routing violations         0                    0
========================== ==================== ==================

The remaining setup miss is ``u_bypass/operand_s5[87]`` to
``operand_s5[92]``, and the two slew misses are on short nets that
``repair_design`` passes by its own wire model. A second round that sizes
such drivers up and keeps a setup margin of 25 ps is being tried. The clock
slew of R09 (98 ps on 7 flops) is not repaired by this stage, IR drop, DRC,
LVS and the other checks were not run on the ECO database, and the lane's
sign-off configuration still names the database of R09. The lane is not
signed off.
