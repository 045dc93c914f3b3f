#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import json
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))

# Targets of each level
TARGETS = {
    "pe_cluster": {
        "utilization_pct": 56.0,
        "utilization_tolerance": 1.0,
        "aspect": 1.2,
        "aspect_tolerance": 0.01,
        "halo_um": 2.0,
        "routing_layers": ("M2", "M6"),
        "supply_pin_layer": "M6",
    },
    "npu_tile": {
        "halo_um": 2.0,
        "routing_layers": ("M2", "M7"),
        "channel_um": 12.0,
        # Derived in the specification (Pipeline bounds) from the read path's sign-off slack
        "bank_reach_um": 240.0,
    },
}

SETTINGS = [
    "DESIGN_NAME", "TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "MIN_ROUTING_LAYER",
    "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y", "PLACED_UTILIZATION",
    "OUTLINE_ASPECT",
]


def fail_to_read(message):
    sys.exit(f"check_floorplan: cannot check: {message}")


def read_config(level):
    config = ROOT / "flow" / level / "config.mk"
    if not config.exists():
        fail_to_read(f"no {config}")
    command = [
        "make", "-C", str(FLOW_HOME), "--no-print-directory", f"DESIGN_CONFIG={config}",
        f"WORK_HOME={ROOT}/build/{level}", *[f"print-{name}" for name in SETTINGS],
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail_to_read(f"the flow settings of {level} ({result.stderr.strip()[-300:]})")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        values[name] = value.strip()
    return values


# Runs inside openroad -python, which has the database modules
EXTRACT = r'''
import json, sys
import odb
path, lefs, out = sys.argv[1], sys.argv[2].split(), sys.argv[3]
db = odb.dbDatabase.create()
if path.endswith(".odb"):
    odb.read_db(db, path)
else:
    for lef in lefs:
        odb.read_lef(db, lef)
    odb.read_def(db.getTech(), path)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

def box(b):
    return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]

def scan_source(inst):
    """Where a scan input comes from, followed back through buffers and inverters"""
    iterm = inst.findITerm("SI")
    for _ in range(20):
        net = iterm.getNet() if iterm else None
        if net is None:
            return "open"
        if net.getBTerms():
            return "port"
        drivers = [t for t in net.getITerms() if t.isOutputSignal()]
        if not drivers:
            return "open"
        driver = drivers[0].getInst()
        if driver.getName() == inst.getName():
            return "self"
        kind = driver.getMaster().getName()
        if not kind.startswith(("BUF", "INV", "HB")):
            return "flop" if kind.startswith(("SDF", "DFF")) else "logic"
        iterm = driver.findITerm("A")
    return "logic"

data = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
        "cells": [], "macros": [], "pins": [], "flops": []}
for inst in block.getInsts():
    master = inst.getMaster()
    entry = {"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
             "orient": inst.getOrient(), "status": inst.getPlacementStatus(),
             "area": master.getWidth() * master.getHeight() / dbu / dbu}
    if master.isBlock():
        data["macros"].append(entry)
    else:
        data["cells"].append(entry)
    name = master.getName()
    if name.startswith(("DFF", "SDF", "DHL", "DLL")):
        data["flops"].append({"name": inst.getName(), "master": name,
                              "scan": inst.findITerm("SI") is not None,
                              "scan_source": scan_source(inst)})
for bterm in block.getBTerms():
    net = bterm.getNet()
    kind = net.getSigType() if net else "SIGNAL"
    for pin in bterm.getBPins():
        for b in pin.getBoxes():
            data["pins"].append({"name": bterm.getName(), "kind": kind,
                                 "layer": b.getTechLayer().getName(), "box": box(b)})
# Registers reached from each global-buffer SRAM's read data through logic alone
data["read_reach"] = {}
for inst in block.getInsts():
    if inst.getMaster().getName() != "fakeram_256x64":
        continue
    farthest, register = 0.0, ""
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        pin = box(iterm.getBBox())
        frontier, seen = [iterm.getNet()], set()
        for _ in range(16):
            following = []
            for net in frontier:
                for sink in net.getITerms():
                    if sink.isOutputSignal():
                        continue
                    cell = sink.getInst()
                    if cell.getName() in seen or cell.getMaster().isBlock():
                        continue
                    seen.add(cell.getName())
                    place = box(cell.getBBox())
                    if cell.getMaster().getName().startswith(("SDF", "DFF")):
                        distance = (abs((place[0] + place[2]) / 2 - (pin[0] + pin[2]) / 2)
                                    + abs((place[1] + place[3]) / 2 - (pin[1] + pin[3]) / 2))
                        if distance > farthest:
                            farthest, register = distance, cell.getName()
                        continue
                    following += [t.getNet() for t in cell.getITerms() if t.isOutputSignal() and t.getNet()]
            frontier = following
    data["read_reach"][inst.getName()] = [farthest, register]
data["layers"] = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
json.dump(data, open(out, "w"))
'''


def read_layout(path, settings):
    if not path.exists():
        fail_to_read(f"no placed design at {path}")
    lefs = " ".join([settings["TECH_LEF"], settings["SC_LEF"], *settings["ADDITIONAL_LEFS"].split()])
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "extract.py"
        script.write_text(EXTRACT)
        out = Path(scratch) / "layout.json"
        result = subprocess.run(
            ["openroad", "-python", "-exit", "-no_splash", str(script), str(path), lefs, str(out)],
            capture_output=True, text=True,
        )
        if result.returncode != 0 or not out.exists():
            output = result.stdout + result.stderr
            errors = [line for line in output.splitlines() if "ERROR" in line or "Error" in line]
            fail_to_read(f"openroad could not read {path} ({'; '.join(errors[:3]) or output[-500:]})")
        return json.loads(out.read_text())


class Checker:
    def __init__(self):
        self.failures = 0

    def item(self, passed, text):
        print(f"check_floorplan: {'ok  ' if passed else 'FAIL'} {text}")
        if not passed:
            self.failures += 1

    def note(self, text):
        print(f"check_floorplan: note {text}")


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] + margin - 1e-6 and b[0] - margin + 1e-6 < a[2]
            and a[1] < b[3] + margin - 1e-6 and b[1] - margin + 1e-6 < a[3])


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def pin_side(pin, die):
    x0, y0, x1, y1 = pin["box"]
    if abs(y0 - die[1]) < 1e-3:
        return "south"
    if abs(y1 - die[3]) < 1e-3:
        return "north"
    if abs(x0 - die[0]) < 1e-3:
        return "west"
    if abs(x1 - die[2]) < 1e-3:
        return "east"
    return "inside"


def pin_centre(pin):
    x0, y0, x1, y1 = pin["box"]
    return (x0 + x1) / 2, (y0 + y1) / 2


def check_common(check, level, layout, settings):
    targets = TARGETS[level]

    # Routing layers in the settings
    low, high = targets["routing_layers"]
    check.item(settings["MIN_ROUTING_LAYER"] == low and settings["MAX_ROUTING_LAYER"] == high,
               f"routing layers {settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']} "
               f"(target {low} to {high})")
    layers = layout["layers"]
    top_index = layers.index(high)
    high_pins = [p["name"] for p in layout["pins"]
                 if p["kind"] not in ("POWER", "GROUND") and layers.index(p["layer"]) > top_index]
    check.item(not high_pins, f"no signal pin above {high} ({len(high_pins)} found)")

    # Keep-outs around the macros
    halo = targets["halo_um"]
    check.item(float(settings["MACRO_ROWS_HALO_X"]) >= halo and float(settings["MACRO_ROWS_HALO_Y"]) >= halo,
               f"macro row halo {settings['MACRO_ROWS_HALO_X']} x {settings['MACRO_ROWS_HALO_Y']} um "
               f"(target {halo})")
    intruders = [
        (cell["name"], macro["name"]) for macro in layout["macros"] for cell in layout["cells"]
        if overlaps(cell["box"], macro["box"], halo)
    ]
    check.item(not intruders,
               f"no cell within {halo} um of a macro ({len(intruders)} found"
               f"{', first ' + ' near '.join(intruders[0]) if intruders else ''})")
    unplaced = [c["name"] for c in layout["cells"] + layout["macros"] if c["status"] in ("NONE", "UNPLACED")]
    check.item(not unplaced, f"every instance placed ({len(unplaced)} unplaced)")

    # Scan flops
    flops = layout["flops"]
    plain = [f for f in flops if not f["scan"]]
    scan = [f for f in flops if f["scan"]]
    check.item(scan and not plain,
               f"{len(scan)} scan flops, {len(plain)} flops without scan"
               f"{' (first ' + plain[0]['name'] + ', ' + plain[0]['master'] + ')' if plain else ''}")
    sources = {}
    for flop in scan:
        sources[flop["scan_source"]] = sources.get(flop["scan_source"], 0) + 1
    stitched = sources.get("flop", 0) + sources.get("port", 0)
    if stitched == 0:
        check.note("scan chains are not stitched yet: every scan input loops back to its own flop")
    else:
        check.note(f"{stitched} of {len(scan)} scan inputs come from another flop or a scan port")
    check.item(not sources.get("open") and not sources.get("logic"),
               f"every scan input driven by a flop, a scan port or its own output "
               f"({sources.get('open', 0)} open, {sources.get('logic', 0)} from other logic)")

    # Utilization over the core
    core = layout["core"]
    used = sum(c["area"] for c in layout["cells"]) + sum(m["area"] for m in layout["macros"])
    return 100.0 * used / area_of(core)


def check_partition(check, layout, settings):
    targets = TARGETS["pe_cluster"]
    die, core = layout["die"], layout["core"]

    # Utilization and outline
    utilization = check_common(check, "pe_cluster", layout, settings)
    target = targets["utilization_pct"]
    check.item(float(settings["PLACED_UTILIZATION"]) == target,
               f"utilization setting {settings['PLACED_UTILIZATION']}% (target {target}%)")
    check.item(abs(utilization - target) <= targets["utilization_tolerance"],
               f"placed utilization {utilization:.2f}% (target {target} +/- {targets['utilization_tolerance']})")
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    check.item(abs(aspect - targets["aspect"]) <= targets["aspect_tolerance"],
               f"outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, {aspect:.3f}:1 (target {targets['aspect']}:1)")

    # Signal pins on the south edge on M5, the clock at the middle, crossbar and columns east
    signals = [p for p in layout["pins"] if p["kind"] not in ("POWER", "GROUND")]
    wrong = [p["name"] for p in signals if pin_side(p, die) != "south" or p["layer"] != "M5"]
    check.item(not wrong, f"{len(signals)} signal pins on the south edge on M5 ({len(wrong)} elsewhere"
               f"{', first ' + wrong[0] if wrong else ''})")
    middle = (die[0] + die[2]) / 2
    clock = [p for p in signals if p["name"] == "core_clk"]
    check.item(len(clock) == 1 and abs(pin_centre(clock[0])[0] - middle) <= 0.5,
               f"core_clk at the middle of the south edge"
               f"{' (x ' + format(pin_centre(clock[0])[0], '.3f') + ', middle ' + format(middle, '.3f') + ')' if clock else ''}")
    east = [p for p in signals if p["name"].startswith(("xb_", "col_"))]
    west_of_middle = [p["name"] for p in east if pin_centre(p)[0] < middle]
    check.item(east and not west_of_middle,
               f"{len(east)} xb_ and col_ pins east of the middle ({len(west_of_middle)} west)")

    # Supply pins are the M6 straps
    supplies = [p for p in layout["pins"] if p["kind"] in ("POWER", "GROUND")]
    layers = {p["layer"] for p in supplies}
    check.item(supplies and layers == {targets["supply_pin_layer"]},
               f"supply pins on {', '.join(sorted(layers)) or 'nothing'} (target {targets['supply_pin_layer']})")

    # SRAM sides and orientation
    macros = {m["master"]: [] for m in layout["macros"]}
    for macro in layout["macros"]:
        macros[macro["master"]].append(macro)
    filters = macros.get("fakeram_256x64", [])
    check.item(len(filters) == 1 and abs(filters[0]["box"][0] - core[0]) < 1e-3 and filters[0]["orient"] == "MY",
               f"filter SRAM against the west edge, mirrored (MY), pins facing east"
               f"{' (' + filters[0]['orient'] + ' at x ' + format(filters[0]['box'][0], '.3f') + ')' if filters else ''}")
    east_srams = macros.get("fakeram7_256x32", []) + macros.get("fakeram7_64x28", [])
    bad = [f"{m['name']} {m['orient']}" for m in east_srams
           if abs(m["box"][2] - core[2]) > 1e-3 or m["orient"] != "R0"]
    check.item(len(east_srams) == 3 and not bad,
               f"correction and lane SRAMs against the east edge at R0, pins facing west"
               f"{' (' + ', '.join(bad) + ')' if bad else ''}")


def check_tile(check, layout, settings):
    targets = TARGETS["npu_tile"]
    die = layout["die"]
    utilization = check_common(check, "npu_tile", layout, settings)
    check.note(f"placed utilization {utilization:.2f}% (no target at the top)")

    # Partitions in one row along the north edge, channels and mirroring
    partitions = sorted((m for m in layout["macros"] if m["master"] == "pe_cluster"), key=lambda m: m["box"][0])
    check.item(len(partitions) == 4, f"{len(partitions)} partitions (target 4)")
    if len(partitions) == 4:
        tops = {round(m["box"][3], 3) for m in partitions}
        check.item(len(tops) == 1, f"partitions in one row, tops at {sorted(tops)} um")
        channels = [b["box"][0] - a["box"][2] for a, b in zip(partitions, partitions[1:])]
        check.item(max(channels) <= targets["channel_um"] and min(channels) >= 0,
                   f"channels between partitions {', '.join(f'{c:.2f}' for c in channels)} um "
                   f"(at most {targets['channel_um']})")
        orients = [f"{m['name']} {m['orient']}" for m in partitions]
        expected = ["R0", "R0", "MY", "MY"]
        check.item([m["orient"] for m in partitions] == expected,
                   f"partitions west to east: {', '.join(orients)} (target R0, R0, MY, MY)")

    # Pins by edge
    signals = [p for p in layout["pins"] if p["kind"] not in ("POWER", "GROUND")]
    middle = (die[0] + die[2]) / 2
    west_names = ("s_axil_", "irq", "cfg_clk", "cfg_rst_n")
    west_wrong = [p["name"] for p in signals if p["name"].startswith(west_names) and pin_side(p, die) != "west"]
    check.item(not west_wrong, f"s_axil_, irq, cfg_clk and cfg_rst_n on the west edge ({len(west_wrong)} elsewhere)")
    stream = [p for p in signals if p["name"].startswith(("rd_", "wr_"))]
    stream_wrong = [p["name"] for p in stream if pin_side(p, die) != "south"]
    spread = max((abs(pin_centre(p)[0] - middle) for p in stream), default=0.0)
    check.item(stream and not stream_wrong,
               f"{len(stream)} rd_ and wr_ pins on the south edge, within {spread:.1f} um of its centre")
    clock = [p for p in signals if p["name"] == "core_clk"]
    check.item(len(clock) == 1 and pin_side(clock[0], die) == "south" and abs(pin_centre(clock[0])[0] - middle) <= 0.5,
               "core_clk at the middle of the south edge")

    # Banks near the crossbar registers
    banks = [m for m in layout["macros"] if m["master"] == "fakeram_256x64"]
    check.item(len(banks) == 8, f"{len(banks)} global-buffer banks (target 8)")
    reach = layout["read_reach"]
    if reach:
        worst = max(reach, key=lambda bank: reach[bank][0])
        distance, register = reach[worst]
        check.item(distance <= targets["bank_reach_um"],
                   f"registers on the banks' read data within {distance:.1f} um of their bank pins "
                   f"(at most {targets['bank_reach_um']}; farthest {register} from {worst})")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets")
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--design", type=Path, help="placed .odb or .def (default: the level's 3_place.odb)")
    args = parser.parse_args()

    settings = read_config(args.level)
    results = ROOT / "build" / args.level / "results" / "asap7" / args.level / "base"
    design = args.design or results / "3_place.odb"
    print(f"check_floorplan: {args.level} from {design}")
    layout = read_layout(design, settings)

    check = Checker()
    if args.level == "pe_cluster":
        check_partition(check, layout, settings)
    else:
        check_tile(check, layout, settings)
    if check.failures:
        sys.exit(f"check_floorplan: {check.failures} checks failed")
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
