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
R27 (`runs/R27-clean-make-signoff.rst`): one `make signoff` in a clean
clone of commit a182578 (tag v1.0) with an empty build folder, from 23:46
to 04:50 (make's exit status 0), whose steps built every level, signed off
each level (SIGNOFF PASS at all three), ran the own checks and wrote the
excerpts; nothing was run by hand between them. Its figures equal R26's
(`runs/R26-clean-make-signoff.rst`), sign-off's report of each level
differing only in the RTL simulation's run time. The release runs of
every level, `make handoff`, the pin-order check and the picture ran in the
same clone on its databases beside it.

| target | limit | measured | run |
|---|---|---|---|
| sustained contribution rate (`FIGURE ingress_gbps`) | at least 435 Gb/s | 435.4 Gb/s | R27 (bench in every full sign-off) |
| last beat in to result out (`FIGURE result_latency_cycles`) | at most 15 cycles | 8 | R27 |
| parent ack to credit (`FIGURE credit_latency_cycles`) | at most 6 cycles | 4 | R27 |
| bench, every level, RTL and netlists | every run passes | 10 of 10 tests on RTL; synthesized and final netlists from four starts | R27 |
| coverage, lines and branches | 90% | top 100/100%, lane 100/100%, tracker 100/100% | R27 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30, 19; lane 30, 19; tracker 28, 20 | R18 (drawn again in every full sign-off, R27 passes) |
| setup and hold at SS and FF, 5% OCV, extracted | no negative slack | lane +7.6 ps setup SS, +5.8 ps hold FF; tracker +6.9 / +12.8 ps; top +4.8 / +10.1 ps | R27 |
| flat setup and hold across levels (own check) | no negative slack | func: setup +7.0 ps SS, hold +21.2 ps SS and +5.8 ps FF; shift passes | R27 (`runs/reports/flat_timing.txt`) |
| core insertion delay (own flat clock report) | at most 595 ps | 564.5 ps SS, 440.5 ps TT, 370.7 ps FF at the latest sink | R27 (`runs/reports/flat_clocks.txt`) |
| core skew, all levels (own flat clock report) | at most 100 ps | 96.9 ps SS, 91.6 ps TT, 88.2 ps FF over 18,738 core sinks (R25: 98.8 ps SS); sign-off's clocks check passes at every level | R27 |
| hold buffers (own check) | under 10% of cell area | lane 7.00%, tracker 8.30%, top 8.18%; whole engine 7.28% | R27 (`scripts/cell_shares.py`) |
| SLVT share (own check) | at most 35% of cells | lane 13.69%, tracker 3.20%, top 0% | R27 |
| slew at SS, TT, FF | at most 0.32 ns | every level passes; top worst 0.2871 ns at SS (R25: 16 pins over, 0.3772 ns) | R27 |
| static IR drop | 0.6% partition, 2.4% top | lane 0.355%, tracker 0.360%, top 2.20% at the worse rail | R27 |
| power, workload at 850 MHz | none (estimate) | lane 38.4 mW, tracker 17.3 mW, whole engine 180.0 mW, most of it in the register files' typical-only views | R27 |
| DRC, LVS | clean | every level clean | R27 |
| scan shift through all 25 chains (own check) | every chain passes | 25 of 25 on the final netlists; four-state reset passes | R27 (`runs/reports/scan_and_reset.txt`) |
| cells (lane, tracker, top) | 24,000, 18,000, 11,000 (estimates) | synthesized 39,939, 19,011, 13,181; placed and routed 54,167, 23,715 and 22,441 | R27 |
| outline | about 2:1; frozen outline as goal | 394.8 x 198.2 um (1.99:1); every level meets its `die_area_um2` goal | R27 |

The design is larger than the requirements' estimate of about 125,000
placed cells: four lanes of 54,167, the tracker's 23,715 and the top's
22,441 (R27) give 262,824. The lanes carry eight FP32 adders each (about
4,700 cells an adder), which the rate of one beat per cycle needs.

## Status

Figures from run R27 (`runs/R27-clean-make-signoff.rst`): `make signoff`
from a clean checkout of commit a182578 with an empty build folder built
every level to GDS with its ECO, and gave SIGNOFF PASS on the lane (29
checks), the tracker (29) and the top (30); every own check passed in the
same run, and make exited with status 0. `signoff/pending` is empty. Each
level's release run (`signoff run --release`) passed on R27's databases
too. A CI dry run from a clean clone of 2038a7f with an empty HOME passed
(rc 0, about 12 minutes); later commits change documents only. The RTL is frozen at commit 882da4c (specification,
section 15); the one later change (1ebae45, narrowed after it) keeps
`res_ready` out of the egress skid gates' enables.

Closed: the specification, interface and integration notes (with the
budgets as met and clock latencies, both read on R26's own-check outputs
and equal on R27's, power by level, scan chains and resets,
the figures that rest on typical-only views, and the design's size); both
review tables and the model check's finding; the two Murphi models; the
reference model and case generator; all RTL at full size; the top testbench
with the tests of R18 (result and credit order, at-most-once delivery
across a core reset, an APB access racing `rst_n`, the `presetn` rewrite
sequence); constraints, sign-off configurations and the flow of every level
through GDS with an ECO stage; `make signoff` from a clean checkout that
builds and judges every level and runs every own check, with SIGNOFF
PASS at every level (R27); every level's release run; the top's slew, by a bound
of 100 um on the repeater spacing of the global route's repair (the fifth
attempt, after the four of R22 to R25), with the nets of tight input-port
paths kept out of the bound; the top's hold and its scan-enable slew; the
flat skew; every own check with its failure case; the run excerpts; `make
handoff` with every view of the integration notes, section 6, and the
pin-order check, both run on R27's databases (pin orders agree within 1
nm, equal to `doc/pins`); the release note of 1.0
(`doc/release.rst`).

Open:

* The top's setup margin fell from +18.4 ps (R25) to +4.8 ps at SS: the
  bound adds about 1,540 repeaters to the top (22,441 cells against
  20,904), and the internal path from `u_egress.read_ptr[0]` into
  `u_egress.out_word` read -8.2 ps at global route, where R25's did not
  appear; the ECO's swaps closed it.
* The top's record was written with `--only
  size,placement,routing,power,slack,constrained,exceptions`, the checks
  whose figures are recorded, from R26's databases; the bench figures kept
  their recorded values, which R26's and R27's full runs matched. R27's
  record check passed (21 of 21 items within 2 %).
* In R25, `make signoff` exited with status 0 while the top was OPEN.
  Since then each sign-off step reads its verdict line
  (`scripts/signoff_verdict.sh`, failure cases in `make
  signoff-verdict-fails`, part of `make ci`); in R26 it marked the top's
  step FAIL, as it should, and in R27 every step passed.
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
of 7766651 with an empty HOME it passed in about 11 minutes (`.ci/run`, rc
0, 23:20 to 23:31), with the port-slack check and the top's picture
running beside it; the later commits change documents only.

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
