# kitale-are

kitale-are is the allreduce reliability engine of one group of four ports of a
collective switch. It takes 512-bit contribution beats of 32 BF16 elements from
up to 32 children, adds them in FP32 into per-slot sums held in SRAM, sends each
completed sum to the parent rounded to BF16, and recovers lost or repeated
messages with per-slot timers, replays, resend requests and credits. It is built
for ASAP7 at 850 MHz in two levels: four hardened lane partitions (`are_lane`),
one hardened tracker partition (`are_tracker`) and the top (`are_top`), with 18
register-file macros in all.

![placed top level](runs/pictures/are_top_place.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), the run records in `runs/`.

## Targets and results

The targets of the specification are listed below with what the runs measured
so far, in the runs named (records in `runs/`). The layout figures come from
the flow and constraints of commit aeb0f6a with the RTL of 2432ced, except the
tracker's R07, which has the RTL of 882da4c. The bench figures come from the
bench and case files of d7a147f on the RTL of 882da4c. Nothing is signed off
yet: no level has been routed, and `signoff run` has judged only the RTL checks
(lock, design, bench, coverage, mutants) and the constraints and taps
(`--early`).

| target | limit | measured | run |
|---|---|---|---|
| sustained contribution rate (`FIGURE ingress_gbps`) | at least 435 Gb/s | 435.4 Gb/s | R05, bench run workload |
| last beat in to result out (`FIGURE result_latency_cycles`) | at most 15 cycles | 8 | R05, bench run latency |
| parent ack to credit (`FIGURE credit_latency_cycles`) | at most 6 cycles | 4 | R05, bench run latency |
| bench, every level | every run passes | 10 of 10 runs pass | R05 |
| coverage, lines and branches | 90% | top 99.3/99.5%, lane 100/100%, tracker 100/100% | R05 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30, 18; lane 30, 19; tracker 28, 20 | R05 |
| setup at SS, placed (trial goal) | WNS no worse than -59 ps | lane +0.1 ps, tracker +9.8 ps, top +76.0 ps | R02, R03, R04 |
| setup and hold at SS and FF, 5% OCV, extracted, flat | no negative slack | not measured (no routed level); tracker after its clock tree, flow estimate: setup -1.0 ps SS, hold +42.0 / +19.3 ps | R07 |
| core insertion delay | at most 595 ps | not measured (no clock tree kept) | |
| core skew, all levels | at most 100 ps | not measured | |
| hold buffers | under 10% of cell area | tracker 7.9% after its clock tree; lane and top not built | R07 |
| SLVT share | at most 35% of cells | lane 7.1%, tracker 2.5% (placed) | R02, R03 |
| static IR drop | 1% partition, 2% top | not measured | |
| cells (lane, tracker, top) | 24,000, 18,000, 11,000 (estimates) | 39,939, 19,003, 13,141 | R02, R03, R04 |
| outline | about 2:1 | 394.8 x 198.2 um (1.99:1) | R04 |
| DRC, LVS | clean | not run | |


## Status

Closed: the specification, interface and integration notes; both review
tables (plan findings R1 to R12, second-review cases S1 to S5, and the model
check's finding P1); the two Murphi models (`make model`); the Python
reference model and case generator; all RTL at full size (four lanes with
eight adders each, the tracker, the top, 18 macros); the top testbench with
ten runs; constraints, signoff configurations and the flow of every level
through placement; and the CI check of the floorplan and scan targets.

Open:

* The tracker misses setup by 1.0 ps after its clock tree, at the load enable
  of a resend clock gate that follows the classify stage (R07; R06 missed by
  12.5 ps before the gates were opened from flops).
* Clock tree, routing, GDS and the full `signoff run` at every level, flat
  timing, the clock report, IR drop, power, DRC and LVS. No level is signed
  off. The project's own checks are in `mk/checks.mk`: the four-state reset
  simulation and its failure case run in `make ci`, the scan shift passed
  through all 25 chains of the placed design, and flat timing and the clock
  report wait for clock trees at every level.
* CI took 21 minutes from an empty `build/` on 15 cores, most of it the lane's
  placement, against an aim of 20.
* The lane is 1.66 times its cell estimate and the die 394.8 x 198.2 um
  instead of the plan's 338 x 164 um. The die outline is not yet a locked
  goal, which comes at RTL freeze.
* The accumulate loop of the lane has no setup margin after placement
  (+0.1 ps), before the clock tree.
* After `presetn` alone the EPOCH shadow returns to 0, so software must write
  the configuration again before the next core reset, or a later epoch can
  repeat the one in use (see the interface specification, section 7).
* Five mutants survive (listed in `runs/R05-front-end-signoff.rst`) and two
  APB bridge branches are not covered.
* `ADDERS` is a parameter but only its default of 8 is built and tested.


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
| `make front-LEVEL` | `signoff run signoff/LEVEL.toml --only lock,design,bench,mutants` |
| `make model` | both Murphi models with rumur (outside CI) |
| `make flow-are_lane-place` | lane synthesis, floorplan and placement (ORFS, 8 threads) |
| `make top-place` | top synthesis, partition views and top placement |

`make ci` runs the model tests, the case-file check, `signoff run --only
lock,design,bench,mutants` at every level, `signoff run --early` at every level, the
lane through global placement and the floorplan check on it, and the floorplan
check on a bad input, which must fail.

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
