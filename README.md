# kitale-are

kitale-are is the allreduce reliability engine of one group of four ports of a
collective switch. It takes 512-bit contribution beats of 32 BF16 elements from
up to 32 children, adds them in FP32 into per-slot sums held in SRAM, sends each
completed sum to the parent rounded to BF16, and recovers lost or repeated
messages with per-slot timers, replays, resend requests and credits. It is built
for ASAP7 at 850 MHz in two levels: four hardened lane partitions (`are_lane`),
one hardened tracker partition (`are_tracker`) and the top (`are_top`), with 18
register-file macros in all.

![routed top level](runs/pictures/are_top_route.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), the run records in `runs/`.


## Targets and results

The targets of the specification are listed below with what the runs measured,
in the runs named (records in `runs/`). The routed figures are sign-off's
(`signoff run`, extracted, at SS, TT and FF), except where a row names an own
check of the project (`make own-checks`). They come from R28
(`runs/R28-rtl-fixes-make-signoff.rst`), the `make signoff` run on the RTL
of commit 4411265, in which the lane and the tracker gave SIGNOFF PASS and
the top SIGNOFF FAIL: the top's figures below are measured on a database
that is not signed off. R27 (`runs/R27-clean-make-signoff.rst`) signed off
every level on the RTL before 4411265.

| target | limit | measured | run |
|---|---|---|---|
| sustained contribution rate (`FIGURE ingress_gbps`) | at least 435 Gb/s | 435.4 Gb/s | R28 (bench in every full sign-off) |
| last beat in to result out (`FIGURE result_latency_cycles`) | at most 15 cycles | 8 | R28 |
| parent ack to credit (`FIGURE credit_latency_cycles`) | at most 6 cycles | 4 | R28 |
| bench, every level, RTL and netlists | every run passes | 10 of 10 tests on RTL; synthesized and final netlists from four starts, 20 of 20 at every level | R28 |
| coverage, lines and branches | 90% | top 100/99.7%, lane 100/100%, tracker 100/99.2% | R28 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30, 18; lane 30, 19; tracker 28, 20 | R28 |
| setup and hold at SS and FF, 5% OCV, extracted | no negative slack | lane +7.6 ps setup SS, +5.8 ps hold FF; tracker +3.6 / +12.0 ps; top +2.3 / +10.4 ps (not signed off) | R28 |
| flat setup and hold across levels (own check) | no negative slack | func: setup +5.8 ps SS, hold +21.2 ps SS and +5.8 ps FF; shift passes; the check fails on the one partly routed net that the ECO left | R28 (script fixed after the run, then run alone on R28's files) |
| core insertion delay (own flat clock report) | at most 595 ps | 563.9 ps SS, 435.0 ps TT, 366.6 ps FF at the latest sink | R28 |
| core skew, all levels (own flat clock report) | at most 100 ps | 103.3 ps SS (a miss; R27 96.9 ps), 90.6 ps TT, 87.5 ps FF over 18,739 core sinks | R28 |
| clock slew | at most 60 ps | lane and tracker pass; top 62.95 ps at TT, 23 of 4,645 pins over (R27 passed) | R28 |
| hold buffers (own check) | under 10% of cell area | lane 7.00%, tracker 8.58%, top 8.12%; whole engine 7.30% | R28 (`scripts/cell_shares.py`) |
| SLVT share (own check) | at most 35% of cells | lane 13.69%, tracker 2.76%, top 0% | R28 |
| slew at SS, TT, FF | at most 0.32 ns | every level passes; top worst 0.3002 ns at SS (`wire11835/A`) | R28 |
| static IR drop | 0.6% partition, 2.4% top | lane 0.355%, tracker 0.476%, top 2.20% at the worse rail | R28 |
| power, workload at 850 MHz | none (estimate) | lane 38.4 mW, tracker 17.3 mW, whole engine 179.9 mW, most of it in the register files' typical-only views | R28 |
| DRC, LVS | clean | lane and tracker clean; top 6 DRC markers and 2 shorts at two buffers that the ECO widened | R28 |
| scan shift through all 25 chains (own check) | every chain passes | 25 of 25 on the final netlists (18,905 scan flops); four-state reset passes | R28 |
| cells (lane, tracker, top) | 24,000, 18,000, 11,000 (estimates) | synthesized 39,939, 19,016, 13,207; placed and routed 54,167, 23,816 and 22,562 | R28 |
| outline | about 2:1; frozen outline as goal | 394.8 x 198.2 um (1.99:1); every level meets its `die_area_um2` goal | R28 |

The design is larger than the requirements' estimate of about 125,000
placed cells: four lanes of 54,167, the tracker's 23,816 and the top's
22,562 (R28) give 263,046. The lanes carry eight FP32 adders each (about
4,700 cells an adder), which the rate of one beat per cycle needs.

## Status

The design on the current RTL is not signed off at the top. Commit 4411265
changed the RTL: APB accesses reach their register whatever `paddr[1:0]`,
and credits and resend requests leave in turn, so every expiry is served
at a short `TIMEOUT` (interface, sections 1, 2 and 9). Run R28
(`runs/R28-rtl-fixes-make-signoff.rst`) is `make signoff` at commit
26c8d47, in a build folder whose partitions had been built from the same
committed inputs with the targets that its build steps call. It gave
SIGNOFF PASS on the lane (29 checks, every figure as in R27) and on the
tracker (29 checks), and SIGNOFF FAIL on the top (22 passed; failed:
structure, placement, routing, drc, lvs, parasitics, clocks, record), so
make exited with status 2. In the same run the own checks failed on the
flat skew at SS (103.3 ps against 100 ps) and on the flat timing check,
which stopped on a top-level port among the unannotated drivers (a defect
of its script, mended after the run; run again alone on R28's files it
measures func setup +5.8 ps at SS and fails only on the net that the ECO
left partly routed); the
hold-buffer and SLVT shares, the scan shift through all 25 chains and the
four-state reset passed. The top's structure miss (the unread
`paddr[1:0]`) is answered by an `[[allow]]` entry, and sign-off's
structure check passes with it on R28's top; every other miss stands in
`signoff/pending` with its figure and cause. Tag v1.0 (a182578) is the
last signed-off design (R27), on the RTL before 4411265. CI dry runs from
clean clones with an empty HOME passed at 26c8d47 (rc 0, 935 s) and at
926e597, which holds the pending list and the top's `[[allow]]` entry (rc
0, 906 s) and at c34775e (rc 0, 881 s); later commits change the README
only. The RTL was frozen at commit 882da4c
(specification, section 15); the later changes are 1ebae45 (narrowed after
it), which keeps `res_ready` out of the egress skid gates' enables, and
4411265.

Closed: the specification, interface and integration notes (with the
budgets as met and clock latencies, power by level, scan chains and resets,
the figures that rest on typical-only views, and the design's size); both
review tables and the model check's finding; the two Murphi models; the
reference model and case generator; all RTL at full size, with APB byte
addresses and the order of credits and resend requests mended (4411265);
the top testbench with the tests of R18 and R28 (byte addresses, the
expiry service at `TIMEOUT` 12 with 30 idle slots, credits and resend
requests in turn, outputs quiet from the fourth edge of a core reset);
constraints, sign-off configurations and the flow of every level through
GDS with an ECO stage; `make signoff`, which builds and judges every
level and runs every own check, with SIGNOFF PASS at every level on the RTL
before 4411265 (R27) and on both partitions after it (R28);
the top's data slew, by a bound of 100 um on the repeater spacing of the
global route's repair, with the nets of tight input-port paths kept out of the
bound; the top's hold and its scan-enable slew; the flat skew (R27); every
own check with its failure case; the run excerpts; `make handoff` and the
pin-order check (R27); the release note of 1.0 (`doc/release.rst`, tag
v1.0 at a182578, which predates both mends).

Open:

* The top on the RTL of 4411265 (R28). The ECO's setup step widened two
  repeaters on the routed database (`rebuffer5282` from BUFx3 to BUFx6f,
  `wire11823` from BUFx6f to BUFx12f): the three overlaps, the M1 shorts,
  6 DRC markers, 2 LVS shorts and the partial parasitics of one net all
  lie at those two cells, and the final database before the ECO is legal.
  The route stage read -28.9 ps at SS and the ECO +2.3 ps, so holding the
  swaps to equal widths must be judged again for setup. The clock slew at
  TT (62.95 ps at `u_ingress.ready_late`, 23 pins over 60 ps) sits on a
  west-side leaf that took 20 remote registers after the tree, among them
  the new `u_cmsg.resend_turn`; not yet read further. The wire length
  rose 2.1 % over the recorded figure. Each is a row of `signoff/pending`.
* Own checks on R28: the flat skew at SS is 103.3 ps against 100 ps (the
  lanes' earliest sinks at 460.6 ps, the top's latest at 563.9 ps), and
  the flat timing check fails on the net that the ECO left partly routed.
  Both are rows of `signoff/pending`.
* R28's `make signoff` did not start from a clean checkout: the
  partitions' builds came from the same make targets, run on the same
  committed inputs a little earlier in the same build folder, and the top
  went on from a tree database built there (the tree was chosen among
  three, see R28). A `make signoff` from a clean checkout of the current
  commit (about five hours) has not been run.
* The integration notes' port-budget slack (section 2.1), clock latencies
  (section 4), power by level and cell counts are R26's figures (equal to
  R27's), read on the layout before 4411265; `make port-slack`, `make
  handoff` and the pin-order check have not been run on R28's databases.
  The own checks' excerpts in `runs/reports/` (`flat_timing.txt`,
  `flat_clocks.txt`, `scan_and_reset.txt`, `cell_shares.txt`,
  `port_slack.txt`) are still R27's; the sign-off excerpts are R28's.
* Survivors of the mutant draw: top 95 (bit 27 of a 32-bit counter, 2^27
  events away) and 109 (`u_reset.east_rst_n` stuck at 1 in the reset of
  `u_egress.res_valid`, which differs at the pins only for an `rst_n`
  pulse under 3 cycles, shorter than the interface allows; the test added
  for it in R28 does not kill it), lane 99 and tracker 5 (no effect at the
  ports), tracker 22 (an order that the interface leaves free).
* The bench checks `pready` from the sixth `pclk` edge after `presetn`
  falls, and `pslverr` and `prdata` from the same edge, where the interface
  (section 7.4) says from the third.
* The top's cone of `cmsg_ready` at placement (`gate_enables.tcl`) counts
  no level for a buffer, and the post-tree walk to the same gates
  (`post_cts.tcl`) counts every cell, so since 4411265 the gates of
  `cmsg_ready` keep their enable drivers at the pin and get no delay
  buffer. The same rule in both walks gave -41.2 ps after the tree against
  -9.2 ps (R28).
* `ADDERS` accepts only 8 in this RTL (no second pass over a beat), which the
  specification states.
* After `presetn` alone the EPOCH shadow returns to 0, so software must write
  the configuration again before the next core reset (interface
  specification, section 7); R18 shows that sequence working.
* The ECO's own two-corner view of the top reads impossible figures after
  its hold step (about -1,300 ps of setup) and port slews of up to 1.1 ns
  that sign-off does not see; its swaps are judged by sign-off only.
* Sign-off's `ir` check of the top gave every lane 0 mW, without a failure,
  while the lane's own sign-off folder was missing; the top's IR figures
  here come from runs made after the partitions' own sign-off runs.


## Building and checking

The project needs the tools of the machine image: `signoff` (the sign-off
command, version 1.6d), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, Yosys with read_slang, OpenROAD, OpenSTA, Verilator, Icarus Verilog
and KLayout. `scripts/install_deps.sh` checks for them and installs the Python
packages that the model tests import (pytest, numpy). `make model` also needs
the Debian package `rumur`.

| command | what it does |
|---|---|
| `make ci` | the test command of continuous integration (see below) |
| `make test-model` | reference model tests (pytest) |
| `make check-cases` | the committed case files equal what `model/gen_cases.py` writes |
| `make front-LEVEL` | `signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants` |
| `make model` | both Murphi models with rumur (outside CI) |
| `make flow-LEVEL-STAGE` | a partition's ORFS run up to STAGE (synth, floorplan, place, cts, route, final, gds, eco) |
| `make top-STAGE` | the top's run up to STAGE (synth, views, floorplan, place, cts, route, final, gds, eco) |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of each level, the own checks and the excerpts (hours) |
| `make signoff-LEVEL` | the full sign-off of one level |
| `make records` | excerpts of the sign-off runs into `runs/reports/` |
| `make signoff-verdict-fails` | the failure cases of the sign-off steps' verdict reader |
| `make own-checks` | flat timing, clock report, hold-buffer and SLVT shares, scan shift, four-state reset |
| `make top-excerpts` | excerpts of the routed top's timing reports into `runs/reports/` |
| `make handoff` | GDS, ODB, netlist, SPEF, LEF, Liberty at SS, TT and FF, SDC of each mode and pin order of every level into `build/handoff/LEVEL/` (integration notes, section 7) |
| `make check-pin-orders` | each partition's pin order against the top's instances (with `-fails`) |
| `make port-slack` | the slack each partition keeps inside its port budgets, SS setup and FF hold (with `-fails`) |
| `make top-layer-rc` | `flow/are_top/layer_rc.tcl` again: layer R and C fitted to a routed top's sign-off extraction |

Each own check has a `-fails` target that runs it on a bad input and must
see it fail. Static IR drop has no own script: sign-off's `ir` check
measures it against the specification's shares, with the assumed bump map
as the top's feed points and 1.5 mW for each register file, and the project
does not repeat sign-off's checks. With `CHECK_FROM=signoff` the own checks
read the netlists and parasitics that the levels' sign-off runs exported.

`make ci` runs the model tests, the case-file check, the four-state reset
check and its failure case, the failure cases of the sign-off steps'
verdict reader, `signoff run --only
lock,design,bench,coverage,mutants` at every level, `signoff run --early` at
every level, the lane through global placement and the floorplan check on it,
and the floorplan check on a bad input, which must fail. From a clean clone
of c34775e with an empty HOME it passed in 881 s (`.ci/run`, rc 0, 19:41
to 19:55).

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
