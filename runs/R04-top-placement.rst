========================
R04: top first placement
========================

The top was synthesized with the partitions as black boxes (13,141 own cells,
4,639 flops, 2,031 um2) and placed over views of the placed partitions: LEF
and Liberty at SS, TT and FF, each Liberty written in a session of its own
corner. The die is 394.8 x 198.2 um (1.99:1), with 20 um strips on the west
and east edges and channels of 11.995 um (columns) and 11.98 um (between the
lane rows). The north lanes are mirrored (MX) and the south lanes are R0
(``runs/pictures/are_top_place.png``).

The die is larger than the plan's 338 x 164 um because the lane is 1.66 times
its cell estimate (R02), and the outline follows the partitions' abstracts.

Timing at placement, from ``flow/are_top/stage_timing.tcl`` with the
placement's parasitic estimate and ideal clocks, is given below
(``runs/reports/are_top_place_SS_func.txt`` and ``..._FF_func.txt``).

============ ============ ============
corner, mode setup WNS    hold WNS
============ ============ ============
SS, func     +76.0 ps     +0.4 ps
FF, func     +309.5 ps    -6.3 ps
SS, shift    +4433 ps     +39.9 ps
FF, shift    +4690 ps     +13.9 ps
============ ============ ============

The shift rows come from the placement before the last one, which was
redone on the partitions' current placements in func mode only. These
figures leave out paths inside the partitions, which their views hide,
and rest on views of unrouted partitions. Three things failed on the way. The
synthesized netlist carried the partitions' default parameters, which OpenSTA
could not read, so ``synth_blackboxes.tcl`` strips them. Half-density
blockages at the channel crossings broke legalization (DPL-0033), so they now
guide global placement only. A repair buffer on a net from the north pins
landed over a lane and could not be legalized (DPL-0036), so the legalizer may
move cells up to 100 um. A clock tree trial on these views gave 1.5 to 1.9 ns
of insertion delay, because the views of placed partitions have an unbuffered
clock pin of about 320 fF; the top's tree needs views of routed partitions.
