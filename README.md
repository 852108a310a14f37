# kitale-are

kitale-are is the allreduce reliability engine of one group of four ports of a
collective switch. It takes 512-bit contribution beats of 32 BF16 elements from
up to 32 children, adds them in FP32 into per-slot sums held in SRAM, sends each
completed sum to the parent rounded to BF16, and recovers lost or repeated
messages with per-slot timers, replays, resend requests and credits. It is built
for ASAP7 at 850 MHz in two levels: four hardened lane partitions (`are_lane`),
one hardened tracker partition (`are_tracker`) and the top (`are_top`), with 18
register-file macros in all.

![placed lane](runs/pictures/are_lane_place.png)

The specification is in `doc/` (`specification.rst`, `interface.rst`,
`integration.rst`, `design_review.rst`), the run records in `runs/`.

## Targets and results

FIGURES_TABLE

## Status

STATUS_TEXT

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
| `make front-LEVEL` | `signoff run signoff/LEVEL.toml --only lock,design,bench` |
| `make model` | both Murphi models with rumur (outside CI) |
| `make flow-are_lane-place` | lane synthesis, floorplan and placement (ORFS, 8 threads) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` and the own checks |

`make ci` runs the model tests, the case-file check, `signoff run --only
lock,design,bench` at every level, `signoff run --early` at every level, the
lane through global placement and the floorplan check on it, and the floorplan
check on a bad input, which must fail.

`build/` holds every result and is not committed. A stage of the flow is run
again when the content of its inputs changes.
