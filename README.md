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
check of the project (`make own-checks`). They come from R30
(`runs/R30-clean-make-signoff.rst`), one `make signoff` in a clean clone of
commit 474102f with an empty build folder, in which every level gave
SIGNOFF PASS and every own check passed.

| target | limit | measured | run |
|---|---|---|---|
| sustained contribution rate (`FIGURE ingress_gbps`) | at least 435 Gb/s | 435.4 Gb/s | R30 (bench in every full sign-off) |
| last beat in to result out (`FIGURE result_latency_cycles`) | at most 15 cycles | 8 | R30 |
| parent ack to credit (`FIGURE credit_latency_cycles`) | at most 6 cycles | 4 | R30 |
| bench, every level, RTL and netlists | every run passes | 10 of 10 tests on RTL; synthesized and final netlists from four starts, 20 of 20 at every level | R30 |
| coverage, lines and branches | 90% | top 100/99.7%, lane 100/100%, tracker 100/99.2% | R30 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30, 18; lane 30, 19; tracker 28, 20 | R30 |
| setup and hold at SS and FF, 5% OCV, extracted | no negative slack | lane +7.6 ps setup SS, +5.8 ps hold FF; tracker +3.6 / +12.0 ps; top +0.7 / +9.9 ps | R30 |
| flat setup and hold across levels (own check) | no negative slack | func: setup +5.8 ps SS, hold +21.2 ps SS and +5.8 ps FF; shift passes | R30 |
| core insertion delay (own flat clock report) | at most 595 ps | 574.3 ps SS, 447.8 ps TT, 376.6 ps FF at the latest sink | R30 |
| core skew, all levels (own flat clock report) | at most 100 ps | 95.2 ps SS, 89.0 ps TT, 85.5 ps FF over 18,739 core sinks | R30 |
| clock slew | at most 60 ps | every level passes; top worst 48.6 ps at TT | R30 |
| hold buffers (own check) | under 10% of cell area | lane 7.00%, tracker 8.58%, top 8.04%; whole engine 7.29% | R30 (`scripts/cell_shares.py`) |
| SLVT share (own check) | at most 35% of cells | lane 13.69%, tracker 2.76%, top 0% | R30 |
| slew at SS, TT, FF | at most 0.32 ns | every level passes; top worst 0.2991 ns at SS (`wire11813/A`) | R30 |
| static IR drop | 0.6% partition, 2.4% top | lane 0.355%, tracker 0.476%, top 2.20% at the worse rail | R30 |
| power, workload at 850 MHz | none (estimate) | lane 38.4 mW, tracker 17.3 mW, whole engine 179.9 mW, most of it in the register files' typical-only views | R30 |
| DRC, LVS | clean | every level clean | R30 |
| scan shift through all 25 chains (own check) | every chain passes | 25 of 25 on the final netlists (18,905 scan flops); four-state reset passes | R30 |
| cells (lane, tracker, top) | 24,000, 18,000, 11,000 (estimates) | synthesized 39,939, 19,016, 13,207; placed and routed 54,167, 23,816 and 22,540 | R30 |
| outline | about 2:1; frozen outline as goal | 394.8 x 198.2 um (1.99:1); every level meets its `die_area_um2` goal | R30 |

The design is larger than the requirements' estimate of about 125,000
placed cells: four lanes of 54,167, the tracker's 23,816 and the top's
22,540 (R30) give 263,024. The lanes carry eight FP32 adders each (about
4,700 cells an adder), which the rate of one beat per cycle needs.

## Status

Every level is signed off on the current RTL, constraints and flow. Run R30
(`runs/R30-clean-make-signoff.rst`) is one `make signoff` in a clean clone
of commit 474102f with an empty build folder (02:19 to 08:33): it built
every level from the RTL to GDS, ECOs included, gave SIGNOFF PASS on the
lane (29 checks), the tracker (28 checks) and the top (30 checks), and
every own check passed, so make exited with status 0. The tracker's lock
check found nothing to compare in that run (N/A, its run started before
the clone had the original of the locked limits beside it); it passed in a
run of its own on the same clone (`signoff run signoff/are_tracker.toml
--only lock`), and the lane's and top's runs passed it. A CI dry run
from a clean clone of b3c8157 with an empty HOME passed (`.ci/run`, rc 0,
08:47 to 09:00); later commits change documents only.

The RTL was frozen at commit 882da4c (specification, section 15); the
later changes are 1ebae45 (narrowed after it), which keeps `res_ready` out
of the egress skid gates' enables, and 4411265, with which APB accesses
reach their register whatever `paddr[1:0]`, and credits and resend
requests leave in turn, so every expiry is served at a short `TIMEOUT`
(interface, sections 1, 2 and 9). Tag v1.0 (a182578) is the release of
the design on the RTL before 4411265.

Closed: the specification, interface and integration notes (with the
budgets as met and clock latencies, power by level, scan chains and resets,
the figures that rest on typical-only views, and the design's size); both
review tables and the model check's finding; the two Murphi models; the
reference model and case generator; all RTL at full size; the top
testbench with its tests of byte addresses, the expiry service at
`TIMEOUT` 12 with 30 idle slots, credits and resend requests in turn, and
outputs quiet from the fourth edge of a core reset; constraints, sign-off
configurations and the flow of every level through GDS with an ECO stage;
`make signoff`, which builds and judges every level from a clean checkout
and runs every own check, with SIGNOFF PASS at every level on the current
RTL (R30); every own check with its failure case; the run excerpts; `make
handoff`, the pin-order check and `make port-slack` on R30's databases; the release note of 1.0 (`doc/release.rst`, tag v1.0 at a182578). No ECO script or
patch of an earlier metal change exists, so none is kept outside the
build.

Open:

* No release run (`signoff run --release`) and no release note were made
  for the current RTL; the release 1.0 predates commit 4411265.
* The top's setup slack at SS is +0.7 ps, on a path from `cmsg_ready`
  into a resend-queue clock gate whose AND4x2 enable driver drives 37 fF
  of wire from far away; the ECO's flavour swaps reach no further there.
* Survivors of the mutant draw: top 95 (bit 27 of a 32-bit counter, 2^27
  events away) and 109 (`u_reset.east_rst_n` stuck at 1 in the reset of
  `u_egress.res_valid`, which differs at the pins only for an `rst_n`
  pulse under 3 cycles, shorter than the interface allows; the bench's
  test for it does not kill it), lane 99 and tracker 5 (no effect at the
  ports), tracker 22 (an order that the interface leaves free).
* The bench checks `pready` from the sixth `pclk` edge after `presetn`
  falls, and `pslverr` and `prdata` from the same edge, where the interface
  (section 7.4) says from the third.
* The top's cone of `cmsg_ready` at placement (`gate_enables.tcl`) counts
  no level for a buffer, and the post-tree walk to the same gates
  (`post_cts.tcl`) counts every cell, so the gates of `cmsg_ready` keep
  their enable drivers at the pin and get no delay buffer.
* `ADDERS` accepts only 8 in this RTL (no second pass over a beat), which the
  specification states.
* After `presetn` alone the EPOCH shadow returns to 0, so software must write
  the configuration again before the next core reset (interface
  specification, section 7); the bench shows that sequence working.
* The ECO's own two-corner view of the top reads impossible figures after
  its hold step (about -1,400 ps of setup, once a flop's swap is taken
  back) and port slews of up to 1.1 ns that sign-off does not see; its
  swaps are judged by sign-off only.
* Sign-off's power and IR checks of the top count each partition with its
  own sign-off run's power, and count a lane with 0 mW, without a failure,
  while that run is missing or under way; `make signoff` therefore starts
  the top's sign-off after both partitions' runs.
* Sign-off's lock check compares nothing, and reads N/A rather than
  failing, in a checkout that does not lie beside the original of the
  locked limits (the tracker's run in R30).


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
of b3c8157 with an empty HOME it passed in about 790 s (`.ci/run`, rc 0,
08:47 to 09:00).

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
