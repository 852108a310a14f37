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
check of the project (`make own-checks`). Every level has been routed to GDS
and judged by a full sign-off run: the tracker of R11 (flow of 1ccc4ff), the
lane of R12 (the routed lane of R09 after the ECO stage of a539ecc) and the
top of R13 (flow of d7f6a23, built on the views of those two), all on the RTL
of 882da4c. The figures below come from those runs, except where R15 or
R16 is named.

R15 rebuilt both partitions from a clean build folder. The tracker, built by
make on 4 threads, gave SIGNOFF PASS with every figure equal to R11's. The
lane's and the top's flows have changed since R12 and R13 (lane grid, clock
and ECO stages; top grid, clock balancing, enable placement, ECO stage, and
the egress change below), and the figures of the lane and the top in the
table are from their older flows until a new sign-off run replaces them.

| target | limit | measured | run |
|---|---|---|---|
| sustained contribution rate (`FIGURE ingress_gbps`) | at least 435 Gb/s | 435.4 Gb/s | R11, R12, R13, R15 (bench in full sign-off) |
| last beat in to result out (`FIGURE result_latency_cycles`) | at most 15 cycles | 8 | R11, R12, R13 |
| parent ack to credit (`FIGURE credit_latency_cycles`) | at most 6 cycles | 4 | R11, R12, R13 |
| bench, every level, RTL and netlists | every run passes | 10 of 10 tests on RTL; synthesized and final netlists from four starts, every level | R11, R12, R13 |
| coverage, lines and branches | 90% | top 99.3/99.5%, lane 100/100%, tracker 100/100% | R11, R12, R13 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30, 18; lane 30, 19; tracker 28, 20 | R11, R12, R13 |
| setup and hold at SS and FF, 5% OCV, extracted | no negative slack | tracker +10.4 ps setup SS, +15.6 ps hold FF; lane +9.6 ps, +9.5 ps; top -52.8 ps setup SS (`res_ready` into a skid clock gate), -22.1 ps hold FF (input ports), with the partitions as views | R11, R12, R13 |
| flat setup and hold across levels (own check) | no negative slack | setup -20.8 ps SS, hold -26.7 ps SS and -38.8 ps FF, all on top-level paths; paths through partition ports meet (worst +48.7 ps hold) | R13 (`runs/reports/flat_timing.txt`) |
| core insertion delay (own flat clock report) | at most 595 ps | 574.2 ps at SS at the latest sink (top register); lane 285 ps and tracker 233 ps inside the partitions | R13 (`runs/reports/flat_clocks.txt`) |
| core skew, all levels (own flat clock report) | at most 100 ps | 177.9 ps SS, 147.8 ps TT, 141.7 ps FF over 18,738 core sinks; lane alone 108 ps, tracker 47 ps, top 176 ps | R13 (`runs/reports/flat_clocks.txt`) |
| hold buffers (own check) | under 10% of cell area | lane 8.55%, tracker 8.46%, top 23.84% | R11, R12, R13 (`runs/reports/cell_shares.txt`) |
| SLVT share (own check) | at most 35% of cells | lane 12.81%, tracker 3.01%, top 0% | R11, R12, R13 |
| static IR drop | 0.6% partition, 2.4% top | tracker 0.42%, lane 1.09% (VDD) in R12 and 0.34% on the R15 rebuild before its ECO, top 3.71% VDD and 5.25% VSS | R11, R12, R13, R15 |
| power, workload at 850 MHz | none (estimate) | lane 38.1 mW, tracker 17.3 mW, top 25.1 mW, most of it in the register files' typical-only views | R11, R12, R13 |
| DRC, LVS | clean | lane and tracker clean; top LVS clean, DRC fails M6.W.2 on the grid's via stacks | R11, R12, R13 |
| scan shift through all 25 chains (own check) | every chain passes | 25 of 25 on the final netlists | R13 (`runs/reports/scan_and_reset.txt`) |
| cells (lane, tracker, top) | 24,000, 18,000, 11,000 (estimates) | synthesized 39,939, 19,011, 13,178; placed and routed 55,270, 23,687 and 29,176 | R11, R12, R13 |
| outline | about 2:1; frozen outline as goal | 394.8 x 198.2 um (1.99:1); every level meets its `die_area_um2` goal | R11, R12, R13 |

## Status

The RTL is frozen at commit 882da4c (specification, section 15). A later
change to `rtl/` needs a reason from a run, a review row or a failing test.
The setup miss of R13 from `res_ready` into an egress skid clock gate led to
one such change (1ebae45, narrowed after it), which keeps `res_ready` out of
the skid gates' enables. The outline joined the goals at freeze
(`die_area_um2` in each sign-off configuration).

Closed: the specification, interface and integration notes; both review
tables (R1 to R12, S1 to S5 and the model check's P1); the two Murphi models;
the reference model and case generator; all RTL at full size; the top
testbench; constraints, sign-off configurations and the flow of every level
through GDS, with an ECO stage after routing at every level; every level routed to GDS
with 0 routing violations and judged by a full sign-off run (R11, R12, R13);
the tracker signed off (R11); flat timing, the flat clock report, the
hold-buffer and SLVT shares, the scan shift through all 25 chains and the
four-state reset check, run on the final netlists and parasitics; the run
excerpts.

Open (each miss of sign-off stands in `signoff/pending`):

* The lane is not signed off. Rebuilt on its new flow (R15: strap pairs at
  the rail ends, far clock pins moved to nearer leaves, ECO slew margin),
  its routed database before the ECO passes IR (0.34%, against 1.09% in
  R12), DRC, LVS and routing, but misses setup by 102.8 ps at SS on long
  wires of the FP32 add loop, hold by 6.6 ps at FF on one scan path, clock
  slew (94.6 ps on 11 pins) and slew (47 pins). Its ECO stage repaired the
  timing on its own estimate, but the incremental detailed route stalled at
  496 violations, so `make flow-are_lane-eco` fails and the lane's sign-off
  configuration names files that are not built. The lane of R12, which
  met timing, came from the older flow and can no longer be rebuilt by
  make.
* The lane's own skew is 108 ps, over the 30 ps share of a partition and the
  100 ps of all levels: its gated branches are balanced only coarsely.
* The top (R13) fails setup by 52.8 ps from `res_ready` into an egress skid
  clock gate, hold by 22.1 ps at FF on input ports, clock port skew and
  slew, 266 slew misses, IR drop (3.71% VDD, 5.25% VSS inside the tracker),
  and DRC rule M6.W.2 on the M6 pads of its grid's M5 to M8 via stacks. Flat,
  the skew over all core sinks is 178 ps at SS, and hold buffers are 23.8% of
  the top's cell area. The top's flow has since changed (R16): a 2 um M8 and
  M9 mesh with via stacks of 8 cut rows, leaf delays after the tree that
  bring every register leaf to the latest port register, partition clock
  pins delayed to the top's mean, HB delay cells for hold repair, the enable
  logic of the port-driven clock gates at their pins, and an ECO stage after
  routing. A trial top routed on the lane of R15 before its ECO (not a
  lane that could be signed off) and judged by sign-off through a copy of
  the configuration (R16) met setup and passed the clocks check (port skew
  and clock slew) and DRC (the M6.W.2 markers of R13 are gone), but
  missed hold by 20.4 ps at FF on `ctb_data`, slew on
  110 pins, three unbuffered scan outputs and IR (3.45% VDD, 3.52% VSS, now
  at the lanes' pin midpoints). Its ECO stage fixed hold at FF but its
  routed hold buffers cost 64 ps of setup. The top's own configuration has
  not been run on the new flow, and its rows in `signoff/pending` still
  describe R13.
* `make signoff` now builds the lane's ECO stage, which fails at present
  (above), and the top's ECO stage, and has not been run end to end from a
  clean checkout. Its steps were run
  one by one, and the whole takes about four hours at present flow speeds.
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
| `make top-STAGE` | the top's run up to STAGE (synth, views, floorplan, place, cts, route, final, gds, eco) |
| `make signoff` | every level from a clean checkout to GDS, the full sign-off of each level, the own checks and the excerpts (hours) |
| `make signoff-LEVEL` | the full sign-off of one level |
| `make records` | excerpts of the sign-off runs into `runs/reports/` |
| `make own-checks` | flat timing, clock report, hold-buffer and SLVT shares, scan shift, four-state reset |
| `make top-excerpts` | excerpts of the routed top's timing reports into `runs/reports/` |

Each own check has a `-fails` target that runs it on a bad input and must
see it fail. Static IR drop has no own script: sign-off's `ir` check
measures it against the specification's shares, with the assumed bump map
as the top's feed points and 1.5 mW for each register file, and the project
does not repeat sign-off's checks. With `CHECK_FROM=signoff` the own checks
read the netlists and parasitics that the levels' sign-off runs exported.

`make ci` runs the model tests, the case-file check, the four-state reset
check and its failure case, `signoff run --only
lock,design,bench,coverage,mutants` at every level, `signoff run --early` at
every level, the lane through global placement and the floorplan check on it,
and the floorplan check on a bad input, which must fail. From a clean clone
of 5d7be35 with an empty HOME it passed in 662 s while a top sign-off run
held eight cores; the commits after it change only records and
`signoff/pending`.

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
