=========
Run table
=========

Every run that decided something is listed below, newest last. Setup and
hold are worst slack at the SS and FF corners with the flow's own parasitic
estimate (placement) or after synthesis with ideal clocks and no wires.
Overflow is counted by global routing and DRC by detailed routing. From
R08 on, a routed level's slack is sign-off's, extracted, at SS and FF. Area is the synthesized cell area of the level without macros, and for a
routed level its final cell area.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 10 12 12 14 9 7 12

   * - Run
     - Level
     - Stage
     - Cells
     - WNS SS (ps)
     - TNS SS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - R01
     - are_lane
     - synthesis, accumulate loop
     - 26,328
     - -165.0 / +33.1
     - n/a
     - not timed
     - n/a
     - n/a
     - not recorded
   * - R02
     - are_lane
     - placement
     - 39,939
     - +0.1
     - 0
     - -3.2 / -27.5
     - n/a
     - n/a
     - 4,674
   * - R03
     - are_tracker
     - placement
     - 19,003
     - +9.8
     - 0
     - -18.8 / -38.4
     - n/a
     - n/a
     - 2,345
   * - R04
     - are_top
     - placement
     - 13,141
     - +76.0
     - 0
     - +0.4 / -6.3
     - n/a
     - n/a
     - 2,031
   * - R05
     - all levels
     - RTL sign-off front end
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R06
     - are_tracker
     - clock tree, global route
     - 19,003
     - -12.5
     - -25.2
     - +42.1 / +19.3
     - 0
     - not routed
     - 2,345
   * - R07
     - are_tracker
     - clock tree
     - 19,013
     - -1.0
     - -1.0
     - +42.0 / +19.3
     - n/a
     - n/a
     - not recorded
   * - R08
     - are_tracker
     - routed, GDS, full sign-off
     - 19,011
     - +4.7
     - 0
     - +47.5 / +12.6
     - 0
     - 0
     - 3,103
   * - R09
     - are_lane
     - routed, GDS, full sign-off
     - 39,939
     - -20.2
     - -118
     - +45.4 / -3.5
     - 0
     - 0
     - 6,172
   * - R10
     - are_top
     - trial route on clock-tree views
     - 13,141
     - -82.4
     - -287
     - -5.4 / -14.6
     - 0
     - 0
     - not recorded
   * - R11
     - are_tracker
     - routed, GDS, full sign-off (PASS)
     - 19,011
     - +10.4
     - 0
     - +47.0 / +15.6
     - 0
     - 0
     - 3,103
   * - R12
     - are_lane
     - ECO on the routed database, full sign-off
     - 39,939
     - +9.6
     - 0
     - +45.8 / +9.5
     - n/a
     - 0
     - 6,176
   * - R13
     - are_top
     - routed on the routed partitions' views, GDS, full sign-off
     - 13,141
     - -52.8
     - -219
     - -1.6 / -22.1
     - 0
     - 0
     - 4,000
   * - R14
     - are_lane
     - second ECO round (not kept)
     - 39,939
     - -9.8
     - not recorded
     - n/a / -33.9
     - n/a
     - 18
     - not recorded
   * - R15
     - are_tracker
     - rebuilt by make on 4 threads, GDS, full sign-off
     - 19,011
     - +10.4
     - 0
     - n/a / +15.6
     - 0
     - 0
     - 3,103
   * - R16
     - are_top
     - clock tree on clock-tree-stage lane views (trial)
     - 13,186
     - -5.4
     - -14.7
     - +36.6 / +18.7
     - n/a
     - n/a
     - 2,035
   * - R17
     - are_lane
     - placement bands, routed, ECO, full sign-off
     - 39,939
     - -28.5
     - -370
     - n/a / +8.4
     - 0
     - 0
     - 6,104
   * - R17
     - are_tracker
     - full sign-off against the current limits (PASS)
     - 19,011
     - +10.4
     - 0
     - n/a / +15.6
     - 0
     - 0
     - 3,103
   * - R18
     - all levels
     - front-end tests
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - R19
     - are_top
     - on the final partitions, routed, sign-off before the ECO
     - 13,186
     - +42.7
     - 0
     - -6.7 / -7.3
     - 0
     - 0
     - 3,482
   * - R20
     - are_tracker
     - 0.312 um straps, release build by make signoff, full sign-off (PASS)
     - 19,011
     - +6.9
     - 0
     - +42.1 / +12.8
     - 0
     - 0
     - 3,106
   * - R21
     - are_tracker
     - release build by make signoff, full sign-off (PASS)
     - 19,011
     - +6.9
     - 0
     - +42.1 / +12.8
     - 0
     - 0
     - 3,106
   * - R21
     - are_lane
     - two-cut strap stacks, before the ECO, sign-off through a copy of its configuration
     - 39,939
     - +16.8
     - 0
     - +19.6 / +1.4
     - 0
     - 1
     - n/a
   * - R21
     - are_lane
     - ECO routed afresh, full sign-off (FAIL: hold, clock slew, slew)
     - 39,939
     - +3.5
     - 0
     - +2.8 / -16.8
     - 0
     - 0
     - 6,066
   * - R21
     - are_top
     - R20 trial (R17 partitions), ECO routed afresh, one corner a session
     - 13,186
     - +40.7
     - 0
     - -13.9 / -27.3
     - 0
     - 0
     - n/a
   * - R22
     - are_tracker
     - rebuilt from an empty build folder, full sign-off (PASS)
     - 19,011
     - +6.9
     - 0
     - +42.1 / +12.8
     - 0
     - 0
     - 3,106
   * - R22
     - are_lane
     - route with far clock leaves from the tree, before the ECO (sign-off's timing only)
     - 39,939
     - -51.0
     - -741.7
     - +16.2 / -0.4
     - 0
     - 0
     - n/a
   * - R22
     - are_lane
     - ECO by flavour swaps (377 cells, no wire changed), full sign-off (PASS)
     - 39,939
     - +7.6
     - 0
     - +21.2 / +5.8
     - 0
     - 0
     - 6,135
   * - R22
     - are_top
     - on the R22 partitions, swap ECO (204 cells), full sign-off (OPEN: hold, slew, record)
     - 13,186
     - +10.2
     - 0
     - +1.4 / -3.9
     - 0
     - 0
     - 3,564
   * - R23
     - are_tracker
     - make signoff from a clean checkout, full sign-off (PASS; --release PASS)
     - 19,011
     - +6.9
     - 0
     - +42.1 / +12.8
     - 0
     - 0
     - 3,106
   * - R23
     - are_lane
     - make signoff from a clean checkout, swap ECO (377 cells, as R22), full sign-off (PASS; --release PASS)
     - 39,939
     - +7.6
     - 0
     - +21.2 / +5.8
     - 0
     - 0
     - 6,135
   * - R23
     - are_top
     - global route on fitted layer RC, fanout 24; ECO with lane clock balancing (47 cells); full sign-off (OPEN: slew, record)
     - 13,181
     - +11.6
     - 0
     - +31.9 / +10.4
     - 0
     - 0
     - 3,564
   * - R24
     - are_top
     - trial: M2-M4 blockages in the lanes' edge bands (global route, no overflow); clean make signoff cut off with the machine during the top's route (lane and tracker sign-off PASS)
     - 13,186
     - not read
     - not read
     - not read
     - 0
     - not read
     - not read
   * - R25
     - are_lane
     - make signoff from a clean checkout at ee25545 in one invocation; full sign-off PASS, --release PASS
     - 39,939
     - +7.6
     - 0
     - +21.2 / +5.8
     - 0
     - 0
     - 6,135
   * - R25
     - are_tracker
     - as above; full sign-off PASS, --release PASS
     - 19,011
     - +6.9
     - 0
     - +42.1 / +12.8
     - 0
     - 0
     - 3,106
   * - R25
     - are_top
     - edge-band blockages at global route; ECO 52 swaps; full sign-off OPEN (slew 16 pins at SS, record)
     - 13,181
     - +18.4
     - 0
     - +31.1 / +4.0
     - 0
     - 0
     - 3,551
   * - R26
     - are_top
     - trials of a 100 um wire-length bound at global route on R25's tree database (slew passes; setup -55.3 ps on input-port paths until their nets stay out of the bound); clean make signoff at 388ef7d stopped
     - 13,186
     - -55.3 (stage)
     - 0
     - +29.1 / +2.2 (stage)
     - 0
     - 0
     - not read
   * - R26
     - are_lane
     - make signoff from a clean checkout at c3cb721; full sign-off PASS, --release PASS (equal to R25)
     - 39,939
     - +7.6
     - 0
     - +21.2 / +5.8
     - 0
     - 0
     - 6,135
   * - R26
     - are_tracker
     - as above; full sign-off PASS, --release PASS
     - 19,011
     - +6.9
     - 0
     - +42.1 / +12.8
     - 0
     - 0
     - 3,106
   * - R26
     - are_top
     - wire-length bound of 100 um at global route, tight input-port nets held out; ECO 12 swaps; slew passes (worst 0.2871 ns); make run's sign-off FAIL on the stale slew row and OPEN record; after the row's removal and --record: --release PASS (30 checks)
     - 13,181
     - +4.8
     - 0
     - +36.9 / +10.1
     - 0
     - 0
     - 3,867
   * - R27
     - are_lane
     - make signoff from a clean checkout at a182578 (flow inputs of c3cb721); full sign-off PASS, --release PASS; equal to R26
     - 39,939
     - +7.6
     - 0
     - +21.2 / +5.8
     - 0
     - 0
     - 6,135
   * - R27
     - are_tracker
     - as above; full sign-off PASS, --release PASS; equal to R26
     - 19,011
     - +6.9
     - 0
     - +42.1 / +12.8
     - 0
     - 0
     - 3,106
   * - R27
     - are_top
     - as above; full sign-off PASS in the make run (30 checks), record 21 of 21; --release PASS; equal to R26
     - 13,181
     - +4.8
     - 0
     - +36.9 / +10.1
     - 0
     - 0
     - 3,867
   * - R28
     - are_lane
     - RTL of 4411265 (lane unchanged); built with make signoff's build target, then make signoff at 26c8d47: full sign-off PASS; equal to R27
     - 39,939
     - +7.6
     - 0
     - +21.2 / +5.8
     - 0
     - 0
     - 6,135
   * - R28
     - are_tracker
     - as above, tracker rebuilt on the new RTL; record renewed (wire length +2.1 %); full sign-off PASS in the make run
     - 19,016
     - +3.6
     - 0
     - +35.0 / +12.0
     - 0
     - 0
     - 3,116
   * - R28
     - are_top
     - as above, top on the RTL of 4411265 from the -9.2 ps tree (one of three); route -28.9 ps, ECO +2.3 ps; full sign-off FAIL (the ECO widened two routed buffers: overlaps, shorts, DRC, LVS, parasitics; clock slew 62.95 ps at TT; record; paddr[1:0] unread, since allowed); own checks FAIL (flat skew 103.3 ps at SS; flat timing script stopped)
     - 13,207
     - +2.3
     - 0
     - +25.8 / +10.4
     - 0
     - 6
     - 3,872
   * - R29
     - are_lane
     - ECO rerun with the footprint-keeping scripts (same swaps, byte-identical database); make signoff at 78ad85f: full sign-off PASS; equal to R27
     - 39,939
     - +7.6
     - 0
     - +21.2 / +5.8
     - 0
     - 0
     - 6,135
   * - R29
     - are_tracker
     - as in R28; full sign-off PASS in the make run
     - 19,016
     - +3.6
     - 0
     - +35.0 / +12.0
     - 0
     - 0
     - 3,116
   * - R29
     - are_top
     - rebuilt from the tree: leaf delay buffers sized for their load, lanes' pins to 595 ps, ECO swaps that keep footprints with scan_en low (c65fa4f, eb7ffea); route -23.2 ps, ECO +0.7 ps; record renewed (wire length +2.2 %); full sign-off PASS (30 checks); own checks PASS (flat skew 95.2 ps at SS)
     - 13,207
     - +0.7
     - 0
     - +29.1 / +9.9
     - 0
     - 0
     - 3,872
   * - R30
     - are_lane
     - make signoff from a clean checkout at 474102f (flow inputs of 78ad85f); full sign-off PASS (29 checks); equal to R29
     - 39,939
     - +7.6
     - 0
     - +21.2 / +5.8
     - 0
     - 0
     - 6,135
   * - R30
     - are_tracker
     - as above; full sign-off PASS (28 checks, lock N/A in the make run, passed in a run of its own); equal to R29
     - 19,016
     - +3.6
     - 0
     - +35.0 / +12.0
     - 0
     - 0
     - 3,116
   * - R30
     - are_top
     - as above; full sign-off PASS (30 checks), record 21 of 21; own checks PASS; equal to R29
     - 13,207
     - +0.7
     - 0
     - +29.1 / +9.9
     - 0
     - 0
     - 3,872

R01 compares the lane's accumulate loop after synthesis at an ABC delay
target of 1176 ps and of 960 ps. R05 is ``signoff run --only
lock,design,bench,mutants`` (and coverage) on every level. Cell counts are
those of the first synthesis of each level, before buffering and scan, except
R01, which is the synthesis of the loop study. The records are in the files
beside this one, named after their run.
