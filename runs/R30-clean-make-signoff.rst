==============================================================================
R30: make signoff from a clean checkout at 474102f, in one invocation
==============================================================================

``make signoff`` was run once, from 02:19 to 08:33, in a clean clone of the
repository at commit 474102f with an empty build folder. No step was run
by hand between its steps and no file of the clone was changed. Commit
474102f holds the RTL of 4411265 and every constraint, flow script and
setting of R29 (78ad85f); its later commits changed documents and run
records only. This is the run that the requirements use to call the design
signed off: one ``make signoff`` from a clean checkout that builds every
level to GDS, ECOs included, signs off each level and runs every own
check.

Its summary (``build/signoff/steps/summary.txt``):

.. code-block:: text

   build-are_lane     pass   8750 s  flow: are_lane eco took 288 s
   build-are_tracker  pass   6515 s  flow: are_tracker gds took 10 s
   build-are_top      pass   8995 s  hold  wns      9.9 ps  tns        0.0 ps
   run-are_lane       pass   1172 s  SIGNOFF PASS are_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   run-are_tracker    pass    741 s  SIGNOFF PASS are_tracker: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   run-are_top        pass   3231 s  SIGNOFF PASS are_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   own-checks         pass   1480 s  four_state_reset: PASS
   records            pass      1 s  run_excerpts: 3 of 3 excerpts complete

make exited with status 0 (02:19:11 to 08:33:31): every sign-off step read
its verdict line (``scripts/signoff_verdict.sh``) as SIGNOFF PASS, and
every own check passed. The tracker's and the lane's sign-off runs went
beside the lane's and the top's builds; the top's run began once its build
and both partitions' runs had ended, as ``mk/signoff.mk`` orders.

The lock check
==============

The clone lay in a folder that did not hold the original of the locked
limits beside it, where sign-off looks for it. The tracker's sign-off run,
which began at 04:07, therefore read ``N/A lock`` ("nothing was compared")
and passed with 28 checks. The original was made reachable from the
clone's folder at 04:45, outside the repository and before the lane's
run began; the lane's and the top's runs then passed the lock check
(2 of 2 items), and ``signoff run signoff/are_tracker.toml --only lock
--out build/signoff/are_tracker.lock`` on the clone passed it for the
tracker (2 of 2 items, SIGNOFF PARTIAL since it ran that check alone). No
file that any step reads was changed by this.

Partitions
==========

Both partitions came out as in R29, figure for figure: each level's
``report.json`` from this run and from R29 differ only in the checks'
run times and the RTL simulation's run time (``rtl_simulation_s``), in
the path of a report named in the texts of two checks (lane) and three
(tracker), in the hashes of the input netlist, database and GDS, and in
the tracker's lock check (above). The netlists differ in the absolute
source paths of their ``src`` attributes (``diff`` on the lane's); the
databases and GDS were not compared byte for byte. The flow's stage keys, which hash
the stages' inputs, were the same as in R29's build folder at every stage
of both partitions, and the lane's ECO made the same 377 swaps.

* The lane: build 8,750 s (eight threads), SIGNOFF PASS with 29 checks
  (1,172 s): setup +7.6 ps at SS, hold +5.8 ps at FF, 6,135.3 um2,
  38.44 mW, IR 0.355 %, 54,167 cells; mutants 30 of 30 and 19 of 20.
* The tracker: build 6,515 s (four threads), SIGNOFF PASS with 28 checks
  (741 s): setup +3.6 ps at SS, hold +12.0 ps at FF, 17.30 mW, IR
  0.476 %, 23,816 cells; mutants 28 of 30 and 20 of 20.

Top
===

Build (eight threads, 8,995 s): synthesis 13,212 cells with the
partitions (19 s), views of both partitions at SS, TT and FF, one session
a corner, floorplan 76 s, placement 293 s, tree 283 s, route 7,388 s,
finishing 235 s, stream-out 21 s, ECO 328 s. Stage timing as in R29 at
every stage: after the tree -10.5 ps at SS (TNS -25.3 ps) and hold
+11.3 ps at FF; after the route -23.2 ps (TNS -45.4 ps) and +9.9 ps;
333,321 um of wire and 238,158 vias, as in R29. The detailed router's
last passes went another way than in R29 (15 violations left at 90 % of
the third pass against 3, then two more passes) and ended with none. The
ECO: the lanes' clock pins at 256.9 to 258.6 ps at SS (1.7 ps of spread,
unchanged), 30 cells of hold paths under 12 ps held out of the setup
swaps, no cell sized, no driver over the slew limit, one flop
(``u_ingress.beat_data[499]``) kept in its flavour since slower it breaks
setup; the stage read setup +0.7 ps at SS and hold +9.9 ps at FF.

Sign-off in the make run (``signoff run signoff/are_top.toml -j 4``,
3,231 s, from 07:15, after both partitions' runs): SIGNOFF PASS, 30 checks
passed (not applicable: frozen, antenna, rebuilt, faults). Its
``report.json`` and R29's differ only in run times, the RTL simulation's
run time, the path of a report in three check texts and the hashes of
the three GDS inputs, so every figure of R29 stands: setup +0.7 ps at SS
(``cmsg_ready`` into ``u_cmsg.u_resend_queue.g_entry[2]``'s clock gate),
+162.0 ps at TT and +234.3 ps at FF; hold +9.9 ps at FF, +19.6 ps at TT
and +29.1 ps at SS; shift setup +4.24 ns at SS; data slew worst
``wire11813/A`` 0.2991 ns at SS; clock slew worst 48.6 ps at TT; clock
latency 523.6 ps, skew 54.4 ps and port skew 34.3 ps at SS; IR 2.197 %
(15.4 mV); 22,540 cells, 3,871.6 um2, 333,321 um of wire, 238,158 vias;
179.9 mW for the whole engine (each lane with the 38.44 mW and the
tracker with the 17.3 mW of their own runs in this make run); DRC clean
beyond the markers in rules that stock blocks break too (the deck on 160
of 800 windows), LVS 7 of 7; bench 14 of 14, gatesim 20 of 20, coverage
100 % of lines and 99.7 % of branches, mutants 30 of 30 and 18 of 20
(survivors 95 and 109); levels 2 of 2, goals 4 of 4, record 21 of 21.

Own checks
==========

Step own-checks (``make -k own-checks CHECK_FROM=signoff``): pass, 1,480
s. Every figure as in R29.

* Flat timing: func setup +5.8 ps and hold +21.2 ps at SS, setup
  +244.9 ps and hold +5.8 ps at FF (the worst hold inside a lane); shift
  setup +4,241.6 ps at SS, hold +21.2 / +5.8 ps; no driver without
  parasitics, no unclocked register pin, no unconstrained endpoint.
* Flat clocks: latest insertion 574.3 / 447.8 / 376.6 ps at SS / TT / FF
  (limit 595 ps); skew over all 18,739 core sinks 95.2 / 89.0 / 85.5 ps
  (limit 100 ps); at SS the lanes' registers span 479.1 to 574.3 ps, the
  top's 514.9 to 565.3 ps and the tracker's 518.4 to 561.9 ps.
* Hold buffers: lane 7.00 %, tracker 8.58 %, top 8.04 % of cell area;
  SLVT 13.69 %, 2.76 %, 0 % of cells.
* Scan: 25 of 25 chains shift on the final netlists; four-state reset
  passes (29 signals known in 3,170 samples from 80 ns).

The step records wrote ``runs/reports/are_lane_signoff.txt``,
``are_tracker_signoff.txt`` and ``are_top_signoff.txt`` from this run's
reports (3 of 3 excerpts complete).

Other runs
==========

After the make run, in the same clone:

* ``make handoff`` (rc 0), then ``make check-pin-orders
  check-pin-orders-fails``: 1,431 pins of 5 instances within 1 nm, and
  the planted 2 nm move of ``res_data[99]`` fails at each of the four
  lanes. The partitions' pin orders in ``build/handoff`` equal
  ``doc/pins/are_lane.pins`` and ``doc/pins/are_tracker.pins`` apart from
  their comment lines.
* ``make port-slack port-slack-fails CHECK_FROM=signoff`` (rc 0, to
  08:43): every line as in R29 (the tracker keeps 3.5 ps of setup at
  ``in_slot[2]`` and 12.2 ps of hold at a scan input; the lane 12.0 and
  16.9 ps), and the run without its SPEF fails.

The excerpts ``runs/reports/flat_clocks.txt``, ``flat_timing.txt``,
``scan_and_reset.txt`` and ``port_slack.txt`` now name this run: the
output of this run's own-checks step and of its port-slack run equals
their bodies line for line, so only their first lines changed. The
integration notes' figures from R29 (budgets as met, tracker pins, clock
latencies, IR drop, power, scan chains, size) are R30's too and name R30.

CI dry runs (``.ci/run`` with an empty HOME) from clean clones of
474102f (rc 0, 05:05 to 05:20, beside the top's build) and of b3c8157,
which holds this record (rc 0, 08:47 to 09:00).

Not run
=======

No release run (``signoff run --release``) on these databases.
