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
check of the project (`make own-checks`). Every routed figure comes from
R25 (`runs/R25-clean-make-signoff.rst`): one `make signoff` in a clean
clone of commit ee25545 with an empty build folder, from 10:38 to 14:49,
whose steps built every level, signed off each level, ran the own checks
and wrote the excerpts; nothing was run by hand between them. The release
runs, `make handoff` and the pin-order check ran after it on its databases.

| target | limit | measured | run |
|---|---|---|---|
| sustained contribution rate (`FIGURE ingress_gbps`) | at least 435 Gb/s | 435.4 Gb/s | R25 (bench in every full sign-off) |
| last beat in to result out (`FIGURE result_latency_cycles`) | at most 15 cycles | 8 | R25 |
| parent ack to credit (`FIGURE credit_latency_cycles`) | at most 6 cycles | 4 | R25 |
| bench, every level, RTL and netlists | every run passes | 10 of 10 tests on RTL; synthesized and final netlists from four starts | R25 |
| coverage, lines and branches | 90% | top 100/100%, lane 100/100%, tracker 100/100% | R25 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30, 19; lane 30, 19; tracker 28, 20 | R18 (drawn again in every full sign-off, R25 passes) |
| setup and hold at SS and FF, 5% OCV, extracted | no negative slack | lane +7.6 ps setup SS, +5.8 ps hold FF; tracker +6.9 / +12.8 ps; top +18.4 / +4.0 ps | R25 |
| flat setup and hold across levels (own check) | no negative slack | func: setup +7.0 ps SS, hold +21.2 ps SS and +4.0 ps FF; shift passes; every partition port path at least +15.8 ps hold | R25 (`runs/reports/flat_timing.txt`) |
| core insertion delay (own flat clock report) | at most 595 ps | 560.6 ps SS, 435.7 ps TT, 366.8 ps FF at the latest sink | R25 (`runs/reports/flat_clocks.txt`) |
| core skew, all levels (own flat clock report) | at most 100 ps | 98.8 ps SS, 91.8 ps TT, 88.7 ps FF over 18,738 core sinks (R23: 96.3 ps SS); sign-off's clocks check passes at every level | R25 |
| hold buffers (own check) | under 10% of cell area | lane 7.00%, tracker 8.30%, top 9.20%; whole engine 7.38% | R25 (`scripts/cell_shares.py`) |
| SLVT share (own check) | at most 35% of cells | lane 13.69%, tracker 3.20%, top 0% | R25 |
| slew at SS, TT, FF | at most 0.32 ns | lane and tracker pass; top 16 pins over at SS and 5 at TT and FF, worst 0.3772 ns (miss, `signoff/pending`; R23: 12 pins, 0.4505 ns) | R25 |
| static IR drop | 0.6% partition, 2.4% top | lane 0.355%, tracker 0.360%, top 2.19% at the worse rail | R25 |
| power, workload at 850 MHz | none (estimate) | lane 38.4 mW, tracker 17.3 mW, whole engine 179.2 mW, most of it in the register files' typical-only views | R25 |
| DRC, LVS | clean | every level clean | R25 |
| scan shift through all 25 chains (own check) | every chain passes | 25 of 25 on the final netlists; four-state reset passes | R25 (`runs/reports/scan_and_reset.txt`) |
| cells (lane, tracker, top) | 24,000, 18,000, 11,000 (estimates) | synthesized 39,939, 19,011, 13,181; placed and routed 54,167, 23,715 and 20,904 | R25 |
| outline | about 2:1; frozen outline as goal | 394.8 x 198.2 um (1.99:1); every level meets its `die_area_um2` goal | R25 |

The design is larger than the requirements' estimate of about 125,000
placed cells: four lanes of 54,167, the tracker's 23,715 and the top's
20,904 (R25) give 261,287. The lanes carry eight FP32 adders each (about
4,700 cells an adder), which the rate of one beat per cycle needs.

## Status

Figures from commit ee25545, run R25 (`runs/R25-clean-make-signoff.rst`).
Run R26 (`runs/R26-clean-make-signoff.rst`: `make signoff` from a clean
checkout of c3cb721, which bounds the top's repeater spacing at global
route against the slew miss) is under way; its partitions gave figures
equal to R25's and SIGNOFF PASS, also under `--release`. Until its top is
recorded, the figures here remain R25's.
Not signed off as a whole. The lane and the tracker give SIGNOFF PASS, and
SIGNOFF PASS under `signoff run --release` (R25). The top gives SIGNOFF
OPEN (28 checks passed) with 16 slew pins at SS over the 0.32 ns limit
(worst 0.3772 ns; 5 pins at TT and FF) and its record figures moved, both
in `signoff/pending`; its setup (+18.4 ps), hold (+4.0 ps), clocks, DRC,
LVS, IR and levels pass. Every own check passes on R25's sign-off exports,
flat timing and the 100 ps core skew (98.8 ps at SS) among them. The RTL
is frozen at commit 882da4c (specification, section 15); the one later
change (1ebae45, narrowed after it) keeps `res_ready` out of the egress
skid gates' enables.

Closed: the specification, interface and integration notes (with the
budgets as met, clock latencies, power by level, scan chains and resets,
the figures that rest on typical-only views, and the design's size); both
review tables and the model check's finding; the two Murphi models; the
reference model and case generator; all RTL at full size; the top testbench
with the tests of R18 (result and credit order, at-most-once delivery
across a core reset, an APB access racing `rst_n`, the `presetn` rewrite
sequence); constraints, sign-off configurations and the flow of every level
through GDS with an ECO stage; one `make signoff` from a clean checkout
that builds and judges every level and runs every own check (R25); the
lane and the tracker signed off and released (R25); the top's hold and
its scan-enable slew (R22's 69 pins); the flat skew; every own check
with its failure case; the run excerpts; `make handoff` with every view of
the integration notes, section 6, and the pin-order check, both run on
R25's databases of every level (pin orders agree within 1 nm, equal to
`doc/pins`); the release note of 1.0 (`doc/release.rst`).

Open (each miss of sign-off stands in `signoff/pending`):

* Top slew: 16 pins at SS over 0.32 ns (worst 0.3772 ns at `hold9467/A`),
  5 at TT and FF, at the far ends of nets across the lanes. Eight nets run
  125 to 152 um of M2 or M4 unbuffered in the channel between the south and
  north lane rows, which holds rows: the global route's own view had no
  slew over the limit (worst about 0.25 ns), so its estimate of such long
  nets is far under sign-off's figure. Seven run 135 to 207 um of M6 over a lane,
  where no row lies (one of them driven by a BUFx2 hold buffer). Three
  attempts have missed it (fanout bound and fitted layer RC; the ECO's slew
  round; the edge-band blockages, R22 to R25), and a fourth after R25 (a
  resistance-aware reroute and a slew repair after the input-port hold
  round: 16 pins, 0.3981 ns before the ECO) gained nothing, so it stays
  pending with its best figure. Not tried: a wire-length bound or a larger slew margin at
  the global route's repair, and repeaters in the rows at each lane's far
  edge on the M6 nets.
* Top record: setup, hold and power moved from the recorded figures; to be
  recorded once the top passes. The top has no release run.
* In R25, `make signoff` exited with status 0 while the top was OPEN: its
  summary counted a sign-off step as passed when the command ran
  (`signoff run` ends without an error on SIGNOFF OPEN). After R25 each
  sign-off step reads its verdict line (`scripts/signoff_verdict.sh`,
  failure cases in `make signoff-verdict-fails`, part of `make ci`); read
  on R25's three step logs it passes the lane and the tracker and fails
  the top. No `make signoff` has run with it yet.
* Survivors of the mutant draw: top 97 (bit 27 of a 32-bit counter, 2^27
  events away), lane 99 and tracker 5 (no effect at the ports), tracker 22
  (an order that the interface leaves free), R18.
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
of ec177c6 with an empty HOME it passed in 728 s (`.ci/run`, rc 0), with
analysis sessions of up to four threads running beside it.

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
