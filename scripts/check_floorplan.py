#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py  Floorplan and scan targets of a placed partition
# ----------------------------------------------------------------------------
"""Holds a placed partition and its flow settings to the floorplan targets.

Run inside OpenROAD's Python:
    openroad -python -exit scripts/check_floorplan.py LEVEL DATABASE [FLOORPLAN]

FLOORPLAN is the level's floorplan database, by default 2_floorplan.odb
beside DATABASE.
"""

import fnmatch
import os
import subprocess
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets
# ============================================================================

UTILIZATION_PCT = 54.0
UTILIZATION_BAND = 2.0     # at the floorplan, scan flops and taps in
PLACED_GROWTH_PCT = 10.0   # repair in placement, in points of utilization
TOP_LAYER = "M5"
SCAN_CHAINS = 4
MIN_HALO_UM = 1.0
MIDDLE_SPAN = (0.30, 0.70)  # "middle of the edge", as a share of its length

TARGETS = {
    "are_lane": {
        "macros": {"fakeregfile_128x64": 4},
        "arrangement": "south_pairs",
        "pin_channel_um": (14.0, 16.0),
        "pins": {
            "west": ["in_valid", "in_addr[*]", "in_data[*]"],
            "east": ["res_valid", "res_data[*]"],
            "north_middle": ["dec_accum", "dec_first", "dec_emit", "res_take",
                             "clk", "rst_n", "scan_en", "scan_in[*]", "scan_out[*]"],
        },
    },
    "are_tracker": {
        "macros": {"fakeregfile_128x64": 1, "fakeregfile_32x46": 1},
        "arrangement": "west_inward",
        "pins": {
            "west": ["in_valid", "in_kind[*]", "in_malformed", "in_slot[*]", "in_beat[*]",
                     "in_child[*]", "in_seq[*]", "in_epoch[*]", "pb_*", "nores",
                     "hold_open", "msg_*"],
            "east": ["res_take", "hdr_valid", "hdr_data[*]", "hold_complete",
                     "ack_valid", "ack_data[*]"],
            "north": ["cfg_*", "cmd_*"],
            "north_middle": ["dec_accum", "dec_first", "dec_emit", "clk", "rst_n",
                             "scan_en", "scan_in[*]", "scan_out[*]"],
        },
    },
}

# ============================================================================
# Common functions
# ============================================================================

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")
    if not passed:
        failures.append(name)


def flow_settings(level, names):
    """Values of the flow's own variables, as ORFS sees them."""
    command = ["make", "-s", "-f", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/{level}/config.mk",
               f"WORK_HOME={ROOT}/build/flow/{level}"]
    command += [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in output.splitlines():
        key, _, value = line.partition(": ")
        if key in names:
            values[key] = value.strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise RuntimeError(f"flow settings not found: {missing}")
    return values


def um(value, dbu):
    return value / dbu


def layer_index(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern.replace("[*]", "[[]*[]]")) for pattern in patterns)


# ============================================================================
# Checks
# ============================================================================

def utilization(block, dbu):
    core = block.getCoreArea()
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    cell_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getName().startswith(("FILLER", "DECAP")):
            continue
        cell_area += um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
    return 100.0 * cell_area / core_area, core_area


def check_utilization(block, floorplan_block, dbu):
    start, core_area = utilization(floorplan_block, dbu)
    low, high = UTILIZATION_PCT - UTILIZATION_BAND, UTILIZATION_PCT + UTILIZATION_BAND
    report("start utilization", low <= start <= high,
           f"{start:.1f} % of {core_area:.0f} um2 at the floorplan (band {low:.0f} to {high:.0f} %)")
    placed, _ = utilization(block, dbu)
    ceiling = UTILIZATION_PCT + PLACED_GROWTH_PCT
    report("placed utilization", placed <= ceiling, f"{placed:.1f} % (at most {ceiling:.0f} %)")


def check_macros(block, dbu, target, settings):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    counts = {}
    for inst in macros:
        counts[inst.getMaster().getName()] = counts.get(inst.getMaster().getName(), 0) + 1
    report("macro count", counts == target["macros"], f"{counts}")

    unplaced = [inst.getName() for inst in macros if not inst.isPlaced()]
    report("macros placed", not unplaced, f"{len(macros) - len(unplaced)} of {len(macros)} placed")

    edge_tolerance = 0.5 * dbu
    if target["arrangement"] == "south_pairs":
        # Upright, flush with the south edge, MY then R0 around each pin channel
        row = sorted(macros, key=lambda inst: inst.getBBox().xMin())
        flush = all(abs(inst.getBBox().yMin() - core.yMin()) <= edge_tolerance for inst in row)
        report("macros on edge", flush, "south (outer) edge" if flush else
               ", ".join(f"{inst.getName()} at y {um(inst.getBBox().yMin(), dbu):.2f}" for inst in row))
        orients = [inst.getOrient() for inst in row]
        expected = ["MY", "R0"] * (len(row) // 2)
        report("macro orientation", orients == expected, f"{' '.join(orients)} west to east (wanted {' '.join(expected)})")
        channels = []
        for first, second in zip(row[0::2], row[1::2]):
            channels.append(um(second.getBBox().xMin() - first.getBBox().xMax(), dbu))
        low, high = target["pin_channel_um"]
        report("pin channels", bool(channels) and all(low <= width <= high for width in channels),
               " ".join(f"{width:.2f}" for width in channels) + f" um (wanted {low} to {high})")
    else:
        # Flush with the west edge, pins (west side in R0) turned inward by MY
        flush = all(abs(inst.getBBox().xMin() - core.xMin()) <= edge_tolerance for inst in macros)
        report("macros on edge", flush, "west edge" if flush else
               ", ".join(f"{inst.getName()} at x {um(inst.getBBox().xMin(), dbu):.2f}" for inst in macros))
        orients = [inst.getOrient() for inst in macros]
        report("macro orientation", all(orient == "MY" for orient in orients), f"{' '.join(orients)} (wanted MY)")

    # Keep-out: no standard cell inside a macro's halo
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    report("halo setting", min(halo_x, halo_y) >= MIN_HALO_UM, f"{halo_x} x {halo_y} um (at least {MIN_HALO_UM})")
    intruders = []
    for macro in macros:
        box = macro.getBBox()
        x_low = box.xMin() - int(halo_x * dbu) + 1
        x_high = box.xMax() + int(halo_x * dbu) - 1
        y_low = box.yMin() - int(halo_y * dbu) + 1
        y_high = box.yMax() + int(halo_y * dbu) - 1
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or not inst.isPlaced():
                continue
            cell = inst.getBBox()
            if cell.xMax() > x_low and cell.xMin() < x_high and cell.yMax() > y_low and cell.yMin() < y_high:
                intruders.append(f"{inst.getName()} at {macro.getName()}")
    report("macro keep-out", not intruders,
           "no cell inside a halo" if not intruders else f"{len(intruders)} cells, e.g. {intruders[0]}")


def pin_edge(bterm, die, dbu):
    """Edge, position along it (0 at the south or west end) and layer of a pin."""
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            x = (box.xMin() + box.xMax()) / 2
            y = (box.yMin() + box.yMax()) / 2
            distances = {
                "west": x - die.xMin(), "east": die.xMax() - x,
                "south": y - die.yMin(), "north": die.yMax() - y,
            }
            edge = min(distances, key=distances.get)
            if edge in ("west", "east"):
                along = (y - die.yMin()) / die.dy()
            else:
                along = (x - die.xMin()) / die.dx()
            return edge, along, box.getTechLayer().getName()
    return None, None, None


def check_pins(block, dbu, target):
    die = block.getDieArea()
    wrong = []
    unplaced = []
    layers = set()
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        name = bterm.getName()
        edge, along, layer = pin_edge(bterm, die, dbu)
        if edge is None:
            unplaced.append(name)
            continue
        layers.add(layer)
        wanted = [side for side, patterns in target["pins"].items() if matches(name, patterns)]
        if not wanted:
            wrong.append(f"{name} has no edge in the targets")
            continue
        side = wanted[0]
        if side.endswith("_middle"):
            good = edge == side[:-len("_middle")] and MIDDLE_SPAN[0] <= along <= MIDDLE_SPAN[1]
        else:
            good = edge == side
        if not good:
            wrong.append(f"{name} on {edge} at {along:.2f}, wanted {side}")
    report("pins placed", not unplaced and count > 0,
           f"{count - len(unplaced)} of {count}" + (f", e.g. {unplaced[0]} unplaced" if unplaced else ""))
    report("pin sides", not wrong, f"{count} pins by edge" if not wrong else f"{len(wrong)} wrong, e.g. {wrong[0]}")
    return layers


def check_layers(block, tech, settings, pin_layers):
    top = layer_index(tech, TOP_LAYER)
    report("routing layer setting", layer_index(tech, settings["MAX_ROUTING_LAYER"]) <= top,
           f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']} (at most {TOP_LAYER})")

    high_pins = sorted(layer for layer in pin_layers if layer_index(tech, layer) > top)
    report("pin layers", not high_pins, f"{' '.join(sorted(pin_layers))}")

    high_wires = set()
    supply_pin_layers = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer() if not wire.isVia() else None
                if layer is not None and layer.getRoutingLevel() > top:
                    high_wires.add(layer.getName())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    supply_pin_layers.add(box.getTechLayer().getName())
    report("grid layers", not high_wires, "nothing above " + TOP_LAYER if not high_wires else
           f"straps on {' '.join(sorted(high_wires))}")
    report("supply pins", supply_pin_layers == {TOP_LAYER}, f"on {' '.join(sorted(supply_pin_layers)) or 'nothing'}"
           f" (wanted {TOP_LAYER})")


def check_scan(block, settings):
    report("chain setting", int(settings["SCAN_CHAINS"]) == SCAN_CHAINS,
           f"SCAN_CHAINS {settings['SCAN_CHAINS']} (wanted {SCAN_CHAINS})")

    plain = []
    scan = set()
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDFH"):
            scan.add(inst.getName())
        elif master.startswith(("DFF", "DHL", "DLL")):
            plain.append(inst.getName())
    report("scan flops", not plain and scan, f"{len(scan)} scan flops, {len(plain)} without scan")

    # Follow each chain from scan_in through SI and QN to scan_out, across
    # the buffers and inverters that placement and repair put on the way
    def successors(net):
        stages, ports, todo, visited = [], [], [net], set()
        while todo:
            current = todo.pop()
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            ports += [bterm.getName() for bterm in current.getBTerms()]
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if not iterm.isInputSignal():
                    continue
                if iterm.getMTerm().getName() == "SI":
                    stages.append(inst)
                elif inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
                    todo += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
        return stages, ports

    lengths = []
    seen = set()
    broken = []
    chain = 0
    while True:
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        if scan_in is None:
            break
        net = scan_in.getNet()
        length = 0
        while True:
            stages, ports = successors(net)
            stages = [inst for inst in stages if inst.getName() not in seen]
            if f"scan_out[{chain}]" in ports and not stages:
                lengths.append(length)
                break
            if len(stages) != 1:
                broken.append(f"chain {chain} after {length} flops")
                break
            seen.add(stages[0].getName())
            length += 1
            net = stages[0].findITerm("QN").getNet()
        chain += 1
    complete = len(lengths)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= max(2, 0.05 * max(lengths))
    report("scan chains", complete == SCAN_CHAINS and not broken and seen == scan and balanced,
           f"{complete} complete ({' '.join(str(length) for length in lengths)} flops)"
           + (f", broken: {broken[0]}" if broken else "")
           + (f", {len(scan - seen)} flops off the chains" if scan - seen else ""))


# ============================================================================
# Main
# ============================================================================

def main():
    if len(sys.argv) not in (3, 4) or sys.argv[1] not in TARGETS:
        print(__doc__)
        return 2
    level, database = sys.argv[1], sys.argv[2]
    floorplan = sys.argv[3] if len(sys.argv) == 4 else str(Path(database).parent / "2_floorplan.odb")
    for path in (database, floorplan):
        if not Path(path).is_file():
            print(f"FAIL  database {path} is missing")
            return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    floorplan_db = odb.dbDatabase.create()
    odb.read_db(floorplan_db, floorplan)
    floorplan_block = floorplan_db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    settings = flow_settings(level, ["MAX_ROUTING_LAYER", "SCAN_CHAINS", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"])
    target = TARGETS[level]

    print(f"check_floorplan: {level}, {database}")
    check_utilization(block, floorplan_block, dbu)
    check_macros(block, dbu, target, settings)
    pin_layers = check_pins(block, dbu, target)
    check_layers(block, tech, settings, pin_layers)
    check_scan(block, settings)

    print(f"check_floorplan: {len(failures)} failed" + (f" ({', '.join(failures)})" if failures else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
