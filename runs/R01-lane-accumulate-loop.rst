=========================================
R01: lane accumulate loop after synthesis
=========================================

The FP32 accumulate loop of the lane (bypass mux, far and near path adder,
compound rounding, back to the operand register) was timed alone before any
other tuning, because it is the one loop of the design that cannot be
pipelined. Yosys mapped ``are_lane`` with ``abc`` on the SS Liberty of the LVT,
RVT and SLVT libraries, and OpenSTA timed it at 1.176 ns with 35 ps of setup
uncertainty, 5% derates and ideal clocks, without wires.

The results at three ABC delay targets are given below.

========== ============ ================ ===========
ABC target loop slack   worst lane path  SLVT share
========== ============ ================ ===========
1176 ps    -165.0 ps    -182.9 ps        12.9%
960 ps     +33.1 ps     +20.4 ps         20.5%
900 ps     +85.6 ps     +64.2 ps         24.9%
========== ============ ================ ===========

At a target equal to the period, ABC trades speed for area until the logic
alone fills the cycle, so nothing is left for the flop's clock-to-output
(about 100 ps), its setup, the uncertainty and the derate. The logic budget of
the loop is (1176 - 35 - 28) / 1.05 - 100, about 960 ps, and at that target the
same RTL meets the loop with 33 ps. With ABC unconstrained the loop arrives at
about 990 ps, so the structure has the speed and the RTL was left as it is.

The flow therefore maps the lane for its logic budget rather than the period
(``flow/are_lane/config.mk``), and the loop is repaired after placement (R02).
The synthesis of this study counted 26,328 cells (2,875 flops, 16 clock gates,
1,929 buffers), before the flow's own synthesis settings (R02).

The margin is small. Scan flops (longer clock-to-output and setup), wires and
the clock tree come on top, so this loop is the first path to read after every
lane run.
