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
check of the project (`make own-checks`). The table gives R27
(`runs/R27-clean-make-signoff.rst`), one `make signoff` in a clean clone of
commit a182578 (tag v1.0) that gave SIGNOFF PASS at all three levels, and
so describes the RTL before commit 4411265. Run R28 on the current RTL has
signed off both partitions so far (see Status); the top's build and
sign-off are still running, so none of its figures here is R28's.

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

Commit 4411265 changed the RTL: APB accesses reach their register whatever
`paddr[1:0]`, and credits and resend requests leave in turn, so every
expiry is served at a short `TIMEOUT` (interface, sections 1, 2 and 9).
Run R28 (`runs/R28-rtl-fixes-make-signoff.rst`) is `make signoff` at commit
26c8d47, in a build folder whose partitions were already built from the
same committed inputs with the targets that its build steps call. Its
partitions' steps have ended: the lane SIGNOFF PASS (29 checks; every
figure as in R27) and the tracker SIGNOFF PASS (29 checks; setup +3.6 ps
at SS, hold +12.0 ps at FF, 23,816 cells, 3,115.9 um2, 17.30 mW, IR
0.476 %). The top is still building, so the design on the current RTL is
not yet signed off at the top. `signoff/pending` is empty. A CI dry run from
a clean clone of 26c8d47 with an empty HOME passed (rc 0, 935 s); later
commits change documents and run records only. The RTL was frozen at
commit 882da4c (specification, section 15); the later changes are 1ebae45
(narrowed after it), which keeps `res_ready` out of the egress skid gates'
enables, and 4411265.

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
before 4411265 (R27);
the top's slew, by a bound of 100 um on the repeater spacing of the global
route's repair, with the nets of tight input-port paths kept out of the
bound; the top's hold and its scan-enable slew; the flat skew; every own
check with its failure case; the run excerpts; `make handoff` and the
pin-order check (R27); the release note of 1.0 (`doc/release.rst`, tag
v1.0 at a182578, which predates both mends).

Open:

* The top on the RTL of 4411265: its R28 build and sign-off and the own
  checks are still running.
* R28's `make signoff` did not start from a clean checkout: the
  partitions' builds came from the same make targets, run on the same
  committed inputs a little earlier in the same build folder, and the top
  went on from a tree database built there. A `make signoff` from a clean
  checkout of the current commit (about five hours) has not been run.
* The integration notes' port-budget slack (section 2.1), clock latencies
  (section 4), power by level and cell counts are R26's figures (equal to
  R27's), read on the layout before 4411265; `make port-slack`, `make
  handoff` and the pin-order check have not been run on R28's databases.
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
of 26c8d47 with an empty HOME it passed in 935 s (`.ci/run`, rc 0, 15:49
to 16:05), beside the top's route.

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
