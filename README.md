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
check of the project (`make own-checks`). Every level's figures come from
R22: every level built again from an empty build folder at commits 2cf1b4f
to 2063207 (`runs/R22-swap-eco-and-partition-gds.rst`), each level judged
by a full sign-off run, and the own checks on their sign-off exports.

| target | limit | measured | run |
|---|---|---|---|
| sustained contribution rate (`FIGURE ingress_gbps`) | at least 435 Gb/s | 435.4 Gb/s | R17 (bench in full sign-off) |
| last beat in to result out (`FIGURE result_latency_cycles`) | at most 15 cycles | 8 | R17 |
| parent ack to credit (`FIGURE credit_latency_cycles`) | at most 6 cycles | 4 | R17 |
| bench, every level, RTL and netlists | every run passes | 10 of 10 tests on RTL; synthesized and final netlists from four starts | R22 |
| coverage, lines and branches | 90% | top 100/100%, lane 100/100%, tracker 100/100% | R22 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30, 19; lane 30, 19; tracker 28, 20 | R18 |
| setup and hold at SS and FF, 5% OCV, extracted | no negative slack | lane +7.6 ps setup SS, +5.8 ps hold FF (after its swap ECO; -51.0 / -0.4 ps before it); tracker +6.9 ps setup SS, +12.8 ps hold FF; top +10.2 ps setup SS, -3.9 ps hold FF (1 endpoint, `ack_valid` into `u_ack.tracker_ack_valid`) | R22 |
| flat setup and hold across levels (own check) | no negative slack | setup +7.0 ps SS; hold -18.5 ps SS and -17.4 ps FF, both on `ack_valid` into `u_ack.tracker_ack_valid` (the top's pending hold endpoint, read against the flat view's own budget reference); every partition port path passes (worst +45.3 ps hold) | R22 (`runs/reports/flat_timing.txt`) |
| core insertion delay (own flat clock report) | at most 595 ps | 558.8 ps SS, 436.4 ps TT, 367.1 ps FF at the latest sink | R22 (`runs/reports/flat_clocks.txt`) |
| core skew, all levels (own flat clock report) | at most 100 ps | 104.1 ps SS (miss), 96.1 ps TT, 90.8 ps FF over 18,738 core sinks; sign-off's clocks check passes at every level | R22 |
| hold buffers (own check) | under 10% of cell area | lane 7.00%, tracker 8.30%, top 8.69% | R22 (`scripts/cell_shares.py`) |
| SLVT share (own check) | at most 35% of cells | lane 13.69%, tracker 3.20%, top 0% | R22 |
| static IR drop | 0.6% partition, 2.4% top | lane 0.355%, tracker 0.360% (both 0.312 um straps), top 2.19% at the worse rail | R22 |
| power, workload at 850 MHz | none (estimate) | lane 38.4 mW, tracker 17.3 mW, top 179.3 mW with the partitions at their own runs' figures, most of it in the register files' typical-only views | R22 |
| DRC, LVS | clean | every level clean (the top's R21 short and M5 markers came from a partition via cell merged into the top's via cell of the same name, fixed in R22) | R22 |
| scan shift through all 25 chains (own check) | every chain passes | 25 of 25 on the final netlists; four-state reset passes | R22 (`runs/reports/scan_and_reset.txt`) |
| cells (lane, tracker, top) | 24,000, 18,000, 11,000 (estimates) | synthesized 39,939, 19,011, 13,186; placed and routed 54,167, 23,715 and 20,524 | R22 |
| outline | about 2:1; frozen outline as goal | 394.8 x 198.2 um (1.99:1); every level meets its `die_area_um2` goal | R17, R19 |

The design is larger than the requirements' estimate of about 125,000
placed cells: four lanes of 54,167, the tracker's 23,715 and the top's
20,524 (R22) give 260,907. The lanes carry eight FP32 adders each (about
4,700 cells an adder), which the rate of one beat per cycle needs.

## Status

Not signed off as a whole: the lane and the tracker give SIGNOFF PASS,
the top does not (R22, full sign-off runs on databases built from an empty
build folder). The top's misses are one hold endpoint (-3.9 ps at FF) and
69 slew pins on the egress strip's scan-enable nets, both in
`signoff/pending`; its setup, clocks, DRC, LVS, IR and levels pass. R22
was built stage by stage in the project's folder, not by one `make
signoff` from a clean checkout (the record says why). The RTL is frozen at commit 882da4c (specification, section 15); the
one later change (1ebae45, narrowed after it) keeps `res_ready` out of the
egress skid gates' enables.

Closed: the specification, interface and integration notes; both review
tables and the model check's finding; the two Murphi models; the reference
model and case generator; all RTL at full size; the top testbench with the
tests of R18 (result and credit order, at-most-once delivery across a core
reset, an APB access racing `rst_n`, the `presetn` rewrite sequence);
constraints, sign-off configurations and the flow of every level through
GDS with an ECO stage; the tracker signed off (R11, judged again in R17,
R20, R21 and R22); the lane signed off (R22: far clock pins get leaves with
the tree, and the ECO changes threshold-voltage flavours only, applied to
the routed database so that every wire stays); every own check with its
failure case; the run excerpts; `make handoff` with every view of section 6
of the integration notes, and the pin-order check.

Open (each miss of sign-off stands in `signoff/pending`):

* Top hold: -3.9 ps at FF on one endpoint, `ack_valid` into
  `u_ack.tracker_ack_valid`, after 50 ps of input hold margin at global
  route (R21: -24.2 ps on `ctb_data`). The swap ECO found no flavour
  change that repairs it; a hold buffer needs a route. The ingress strip's
  late capture clock (87 ps after the input budget's reference in R21) was
  not cured at the tree; the margin is a repair at global route.
* Top slew: 69 pins at SS over 0.32 ns (worst 0.444 ns), all SE pins of
  the egress strip's flops, where one BUFx6f drives 95 of them; the global
  route's repair left that net, and the swap ECO cannot buffer. R21's long
  M2 nets are gone with the resistance-aware layer assignment.
* The lane's and the top's ECO stage keys changed with the last ECO
  commits (2063207 judges hold swaps by the paths through the cell, and
  built the top); for the lane, whose worst setup stayed positive, the rule
  should give the same swaps by its reading, but the lane's ECO was not run
  again with it, so `make` would redo that stage.
* Flat (own checks on R22's sign-off exports): hold -18.5 ps at SS on the
  top's `ack_valid` endpoint, and core skew 104.1 ps at SS against 100 ps
  (454.7 to 558.8 ps; the lanes' own spread is 93.3 ps); TT and FF pass.
* `make signoff` has not yet run end to end from a clean checkout: R21 had
  every level built and judged, its own checks not finished; R22 was built
  stage by stage. In a clone
  outside the project's folder sign-off's `lock` check has no locked limits
  beside it and prints N/A; CI's lock check runs in the project.
* Survivors of the mutant draw: top 97 (bit 27 of a 32-bit counter, 2^27
  events away), lane 99 and tracker 5 (no effect at the ports), tracker 22
  (an order that the interface leaves free), R18.
* `ADDERS` accepts only 8 in this RTL (no second pass over a beat), which the
  specification states.
* After `presetn` alone the EPOCH shadow returns to 0, so software must write
  the configuration again before the next core reset (interface
  specification, section 7); R18 shows that sequence working.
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
check and its failure case, `signoff run --only
lock,design,bench,coverage,mutants` at every level, `signoff run --early` at
every level, the lane through global placement and the floorplan check on it,
and the floorplan check on a bad input, which must fail. From a clean clone
of a6ab7af with an empty HOME it passed in about 1,120 s, while the lane's
detailed route and a top route ran beside it.

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
