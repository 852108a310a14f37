#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_shares.py  Hold-buffer area and SLVT shares per level
# ----------------------------------------------------------------------------
"""Run inside OpenROAD's Python:
    openroad -python -exit scripts/cell_shares.py [--hold-limit PCT] [--slvt-limit PCT] LEVEL=DATABASE ...
"""

import argparse
import os
import re
import sys

import odb

HOLD_LIMIT_PCT = 10.0  # below this share of cell area
SLVT_LIMIT_PCT = 35.0  # at most this share of cells

# OpenROAD's hold repair names every buffer or delay cell that it inserts
# hold1, hold2 and so on, and later resizing keeps the name. A cell of that
# name counts whatever its master has become.
HOLD_NAME = re.compile(r"(^|/)hold\d+$")
SLVT_MASTER = re.compile(r"_ASAP7_75t_SL$")

# Taps, fillers, decaps and antenna diodes carry no logic and are left out of
# both counts, as are macros and hardened partitions.
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE",
                  "ENDCAP_POST", "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT",
                  "ENDCAP_BOTTOMRIGHT"}


def level_shares(database):
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{database} holds no design")
    block = chip.getBlock()
    dbu2 = float(block.getDbUnitsPerMicron()) ** 2

    counts = {"cells": 0, "area": 0.0, "hold": 0, "hold_area": 0.0, "slvt": 0, "masters": {}}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in PHYSICAL_TYPES or not master.isCore():
            continue
        area = master.getWidth() * master.getHeight() / dbu2
        counts["cells"] += 1
        counts["area"] += area
        if SLVT_MASTER.search(master.getName()):
            counts["slvt"] += 1
        if HOLD_NAME.search(inst.getName()):
            counts["hold"] += 1
            counts["hold_area"] += area
            counts["masters"][master.getName()] = counts["masters"].get(master.getName(), 0) + 1
    if counts["cells"] == 0:
        raise RuntimeError(f"{database} has no standard cells")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--hold-limit", type=float, default=HOLD_LIMIT_PCT)
    parser.add_argument("--slvt-limit", type=float, default=SLVT_LIMIT_PCT)
    parser.add_argument("levels", nargs="+", metavar="LEVEL=DATABASE")
    args = parser.parse_args()

    failures = []
    rows = []
    for entry in args.levels:
        level, _, database = entry.partition("=")
        if not database or not os.path.isfile(database):
            print(f"FAIL  {level:<12} database {database or '(none)'} not found")
            failures.append(level)
            continue
        try:
            counts = level_shares(database)
        except RuntimeError as error:
            print(f"FAIL  {level:<12} {error}")
            failures.append(level)
            continue
        hold_pct = 100.0 * counts["hold_area"] / counts["area"]
        slvt_pct = 100.0 * counts["slvt"] / counts["cells"]
        hold_ok = hold_pct < args.hold_limit
        slvt_ok = slvt_pct <= args.slvt_limit
        rows.append((level, counts, hold_pct, slvt_pct))
        print(f"{'PASS' if hold_ok else 'FAIL'}  {level:<12} hold buffers {hold_pct:6.2f} % of cell area "
              f"({counts['hold']} cells, {counts['hold_area']:.1f} of {counts['area']:.1f} um2), "
              f"limit below {args.hold_limit:g} %")
        print(f"{'PASS' if slvt_ok else 'FAIL'}  {level:<12} SLVT {slvt_pct:6.2f} % of cells "
              f"({counts['slvt']} of {counts['cells']}), limit {args.slvt_limit:g} %")
        if counts["masters"]:
            used = ", ".join(f"{name} {count}" for name, count in sorted(counts["masters"].items()))
            print(f"      {level:<12} hold cells by master: {used}")
        if not hold_ok:
            failures.append(f"{level}:hold")
        if not slvt_ok:
            failures.append(f"{level}:slvt")

    # Summary table
    print()
    print(f"{'level':<12} {'cells':>8} {'area um2':>10} {'hold':>6} {'hold %':>7} {'SLVT':>7} {'SLVT %':>7}")
    for level, counts, hold_pct, slvt_pct in rows:
        print(f"{level:<12} {counts['cells']:>8} {counts['area']:>10.1f} {counts['hold']:>6} "
              f"{hold_pct:>7.2f} {counts['slvt']:>7} {slvt_pct:>7.2f}")
    print()
    if failures:
        print(f"cell_shares: FAIL ({', '.join(failures)})")
        sys.exit(1)
    print("cell_shares: PASS")


main()
