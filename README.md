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

The targets of the specification are listed below with what the runs measured,
in the runs named (records in `runs/`). The routed figures are sign-off's
(`signoff run`, extracted, at SS, TT and FF) on the RTL of 882da4c, which is
frozen (see below). The tracker of R11 and the lane of R09 were built with the
flow of 1ccc4ff (whose grid change leaves the lane's grid as it was), and the
bench figures come from the bench of c3ccddd. The tracker is signed off
(SIGNOFF PASS, R11). The lane is not: its misses stand in `signoff/pending`.
The top has been routed only in a trial on the partitions' clock-tree views
(R10), and has no sign-off run.

| target | limit | measured | run |
|---|---|---|---|
| sustained contribution rate (`FIGURE ingress_gbps`) | at least 435 Gb/s | 435.4 Gb/s | R09, R11 (bench in full sign-off) |
| last beat in to result out (`FIGURE result_latency_cycles`) | at most 15 cycles | 8 | R09, R11 |
| parent ack to credit (`FIGURE credit_latency_cycles`) | at most 6 cycles | 4 | R09, R11 |
| bench, every level, RTL and netlists | every run passes | 10 of 10 runs on RTL; gate level from four starts passes in lane and tracker; top netlist not run | R09, R11 |
| coverage, lines and branches | 90% | top 99.3/99.5% (R05), lane 100/100%, tracker 100/100% | R05, R09, R11 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30, 18 (R05); lane 30, 19; tracker 28, 20 | R05, R09, R11 |
| setup and hold at SS and FF, 5% OCV, extracted | no negative slack | tracker +10.4 ps setup SS, +15.6 ps hold FF; lane -20.2 ps setup SS, -3.5 ps hold FF (-1.0 ps and +10.7 ps after the ECO, R12); top trial -82.4 ps setup SS, -14.6 ps hold FF (flow extraction) | R09, R10, R11, R12 |
| flat setup and hold across levels | no negative slack | not run (needs the routed top) | |
| core insertion delay | at most 595 ps | tracker 233 ps, lane 285 ps at SS inside the partitions; top trial 600 ps at its latest sink | R09, R10, R11 |
| core skew, all levels | at most 100 ps | lane alone 106 ps, tracker 49.5 ps; top trial 248 ps over all sinks (its own table); flat clock report not run | R09, R10, R11 |
| hold buffers | under 10% of cell area | lane 8.54%, tracker 8.46%; top trial 30% of its own area | R09, R10, R11 |
| SLVT share | at most 35% of cells | lane 12.5%, tracker 3.0% | R09, R11 |
| static IR drop | 1% partition, 2% top | tracker 0.42% (1.13% before its grid change, R08), lane 1.09% (VDD); top not measured | R09, R11 |
| power, workload at 850 MHz | none (estimate) | lane 38.1 mW, tracker 17.3 mW, most of it in the register files' typical-only views | R09, R11 |
| DRC, LVS | clean | lane and tracker clean; top not run | R09, R11 |
| cells (lane, tracker, top) | 24,000, 18,000, 11,000 (estimates) | synthesized 39,939, 19,011, 13,141; placed and routed 55,248 and 23,687 | R04, R09, R11 |
| outline | about 2:1; frozen outline as goal | 394.8 x 198.2 um (1.99:1); lane 11,802 um2 and tracker 5,870 um2 meet their goals | R04, R09, R11 |

## Status

The RTL is frozen at commit 882da4c (specification, section 15). A later
change to `rtl/` needs a reason from a run, a review row or a failing test.
The outline joined the goals at freeze (`die_area_um2` in each sign-off
configuration).

Closed: the specification, interface and integration notes; both review
tables (R1 to R12, S1 to S5 and the model check's P1); the two Murphi models;
the reference model and case generator; all RTL at full size; the top
testbench; constraints, sign-off configurations and the flow of every level
through GDS, with an ECO stage for the partitions; the lane and the tracker
routed to GDS with 0 routing violations and judged by full sign-off runs;
the tracker signed off (R11); `make signoff` and the run excerpts.

Open (each miss of sign-off stands in `signoff/pending`):

* The lane misses setup by 20.2 ps and hold by 3.5 ps after extraction, has
  182 slew misses on two high-fanout nets and a clock slew of 98 ps on 7
  flops, and its drop is 1.09% in a register-file pin channel (R09). The ECO
  stage (`make flow-are_lane-eco`) brought setup to -1.0 ps, hold to
  +10.7 ps and the slew misses to 2 (R12, sign-off's timing and electrical
  checks only); the lane's sign-off configuration still names the routed
  database without the ECO. The clock slew is not repaired, and the drop
  needs finer straps over the pin channels and a rebuilt lane.
* The lane's own skew is 106 ps, over the 30 ps share of a partition and the
  100 ps of all levels: its 16 gated branches are balanced only coarsely.
* The top has been taken through clock tree and route only in a trial on
  views of the partitions' clock-tree databases. Its route on the routed
  partitions' views, its sign-off, flat timing across the levels and the flat
  clock report have not been run. The trial's detailed route took 2.4 hours
  on 4 threads and left hold misses of up to 160 ps at SS.
* CI took about 27 minutes from a clean clone (coverage now runs in it) while
  other runs loaded the machine, against an aim of 20.
* After `presetn` alone the EPOCH shadow returns to 0, so software must write
  the configuration again before the next core reset (interface
  specification, section 7).
* Five mutants survive (listed in `runs/R05-front-end-signoff.rst`) and two
  APB bridge branches are not covered. `ADDERS` is a parameter but only its
  default of 8 is built and tested.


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
| `make top-STAGE` | the top's run up to STAGE (synth, views, floorplan, place, cts, route, final, gds) |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of each level, the own checks and the excerpts (hours) |
| `make signoff-LEVEL` | the full sign-off of one level |
| `make records` | excerpts of the sign-off runs into `runs/reports/` |
| `make own-checks` | flat timing, clock report, hold-buffer and SLVT shares, scan shift, four-state reset |

`make ci` runs the model tests, the case-file check, the four-state reset
check and its failure case, `signoff run --only
lock,design,bench,coverage,mutants` at every level, `signoff run --early` at
every level, the lane through global placement and the floorplan check on it,
and the floorplan check on a bad input, which must fail.

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
