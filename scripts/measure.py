#!/usr/bin/env python3
# Floorplan, threshold, clock and IR figures

import argparse
import csv
import json
import math
import os
import re
import statistics
import subprocess
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CLOCK_SESSION = Path(__file__).resolve().parent / "measure_clocks.tcl"
PARTITION = "pe_cluster"
TOP = "npu_tile"
LEVELS = (PARTITION, TOP)

# Targets
UTILIZATION_PCT = 56.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
# Clock targets of the tile at the slow corner (specification, section Clock tree)
TILE_INSERTION_PS = 650.0
PARTITION_BALANCE_PS = 15.0
CFG_BALANCE_PS = 20.0
PARTITION_CLOCK_FILE = ROOT / "build" / PARTITION / "views" / f"{PARTITION}_slow_clock.txt"

# Sign-off corner name and flow library list of each corner
CORNERS = {"slow": ("SS", "WC_NLDM_LIB_FILES"), "fast": ("FF", "BC_NLDM_LIB_FILES")}
SUPPLY_V = 0.7
NETS = {"VDD": SUPPLY_V, "VSS": 0.0}
PHYSICAL_ONLY = ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "CORE_FEEDTHROUGH", "ENDCAP")
SESSION_SECONDS = 1800


class CannotMeasure(Exception):
    pass


def say(text):
    print(f"measure: {text}", flush=True)


class Report:
    def __init__(self):
        self.items = []

    def add(self, level, name, status, text, value=None, target=None):
        self.items.append({"level": level, "name": name, "status": status, "text": text,
                           "value": value, "target": target})
        say(f"{level} {name}: {status.upper() if status in ('missed', 'error') else status}, {text}")

    def judge(self, level, name, value, passed, text, target):
        self.add(level, name, "met" if passed else "missed", text, value, target)

    def failures(self):
        return [item for item in self.items if item["status"] in ("missed", "error")]


# Layout figures, run inside openroad -python
LAYOUT = r'''
import json, sys
import odb
path, out, physical = sys.argv[1], sys.argv[2], sys.argv[3].split(",")
db = odb.dbDatabase.create()
odb.read_db(db, path)
chip = db.getChip()
if chip is None:
    sys.exit("no design in " + path)
block = chip.getBlock()
dbu = block.getDbUnitsPerMicron()

def box(b):
    return [b.xMin() / dbu, b.yMin() / dbu, b.xMax() / dbu, b.yMax() / dbu]

data = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "cells": 0, "slvt": 0,
        "cell_area": 0.0, "tap_area": 0.0, "fill_area": 0.0, "macro_area": 0.0, "macros": []}
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / dbu / dbu
    kind = str(master.getType())
    if master.isBlock():
        data["macro_area"] += area
        data["macros"].append({"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox())})
    elif kind == "CORE_WELLTAP":
        data["tap_area"] += area
    elif kind.startswith(tuple(physical)):
        data["fill_area"] += area
    else:
        data["cells"] += 1
        data["cell_area"] += area
        if master.getName().endswith("_SL"):
            data["slvt"] += 1
json.dump(data, open(out, "w"))
'''


def run_tool(command, log, seconds, what):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=seconds, cwd=log.parent)
    except subprocess.TimeoutExpired:
        raise CannotMeasure(f"{what} timed out after {seconds} s, see {log}") from None
    except FileNotFoundError:
        raise CannotMeasure(f"{command[0]} is not on PATH") from None
    return result.returncode


def require_file(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotMeasure(f"{what} {path} is missing or empty")
    return path


def read_layout(odb_path, work):
    require_file(odb_path, "layout")
    work.mkdir(parents=True, exist_ok=True)
    script = work / "layout.py"
    script.write_text(LAYOUT)
    out = work / "layout.json"
    out.unlink(missing_ok=True)
    log = work / "layout.log"
    code = run_tool(["openroad", "-python", "-exit", "-no_splash", str(script), str(odb_path), str(out),
                     ",".join(PHYSICAL_ONLY)], log, SESSION_SECONDS, "reading the layout")
    if code != 0 or not out.exists():
        raise CannotMeasure(f"openroad could not read {odb_path}, see {log}")
    return json.loads(out.read_text())


def area_of(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def utilization_of(layout):
    # Count standard cells, taps and macros over the core, as the placement check does. Fill and
    # decap cells are left out, since they fill every free site of the final layout.
    used = layout["cell_area"] + layout["tap_area"] + layout["macro_area"]
    return 100.0 * used / area_of(layout["core"]), used


def measure_outline(report, level, layout, placed):
    # Judge the target on the placed design, the stage at which the outline is sized, and give
    # the final figure, which the tree and the hold buffers raise, for information.
    utilization, used = utilization_of(placed)
    report.judge(level, "utilization_pct", round(utilization, 2),
                 abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                 f"{utilization:.2f}% after placement ({used:.0f} um2 of cells, taps and macros in "
                 f"{area_of(placed['core']):.0f} um2 of core; target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE:g})",
                 UTILIZATION_PCT)
    final, used = utilization_of(layout)
    report.add(level, "utilization_final_pct", "reported",
               f"{final:.2f}% in the final layout ({used:.0f} um2), with the clock tree and repair buffers", round(final, 2))
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    report.judge(level, "aspect", round(aspect, 4), abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
                 f"{aspect:.3f}:1 ({width:.3f} x {height:.3f} um; target {ASPECT:g}:1 +/- {ASPECT_TOLERANCE:g})",
                 ASPECT)


def measure_channels(report, level, layout):
    partitions = sorted((macro for macro in layout["macros"] if re.fullmatch(r"u_cluster\d+", macro["name"])),
                        key=lambda macro: macro["box"][0])
    if len(partitions) < 2:
        raise CannotMeasure(f"found {len(partitions)} u_cluster instances, so there is no channel to measure")
    gaps = []
    for west, east in zip(partitions, partitions[1:]):
        side_by_side = west["box"][1] < east["box"][3] and east["box"][1] < west["box"][3]
        if not side_by_side:
            raise CannotMeasure(f"{west['name']} and {east['name']} do not stand side by side")
        gaps.append((f"{west['name']}-{east['name']}", east["box"][0] - west["box"][2]))
    widest = max(gap for _, gap in gaps)
    listed = ", ".join(f"{name} {gap:.2f}" for name, gap in gaps)
    report.judge(level, "channel_um", round(widest, 3), widest <= CHANNEL_UM and min(g for _, g in gaps) >= 0,
                 f"widest {widest:.2f} um ({listed} um; at most {CHANNEL_UM:g})", CHANNEL_UM)


def measure_slvt(report, level, layout):
    if layout["cells"] == 0:
        raise CannotMeasure("the layout holds no standard cell")
    share = 100.0 * layout["slvt"] / layout["cells"]
    report.judge(level, "slvt_pct", round(share, 2), share <= SLVT_PCT,
                 f"{share:.2f}% ({layout['slvt']} of {layout['cells']} standard cells end in _SL; at most {SLVT_PCT:g}%)",
                 SLVT_PCT)


def flow_settings(level, names):
    config = ROOT / "flow" / level / "config.mk"
    if not config.is_file():
        raise CannotMeasure(f"no flow configuration {config}")
    command = ["make", "-C", str(FLOW_HOME), "--no-print-directory", f"DESIGN_CONFIG={config}",
               f"WORK_HOME={ROOT}/build/{level}", *[f"print-{name}" for name in names]]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotMeasure(f"cannot read the flow settings of {level}: {result.stderr.strip()[-300:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise CannotMeasure(f"the flow settings of {level} give no {', '.join(missing)}")
    return values


def sign_off_configuration(level):
    path = ROOT / "signoff" / f"{level}.toml"
    if not path.is_file():
        raise CannotMeasure(f"no sign-off configuration {path}")
    return tomllib.loads(path.read_text())


def corner_libraries(level, corner, configuration):
    _, list_name = CORNERS[corner]
    settings = flow_settings(level, [list_name, "SRAM_MACROS", "LIB_DIR"])
    libs = [Path(lib) for lib in settings[list_name]]
    libs += [Path(settings["LIB_DIR"][0]) / f"{macro}.lib" for macro in settings["SRAM_MACROS"]]

    # Add the views of hardened blocks, such as the partition at the top
    for macro in configuration.get("macro", []):
        views = macro.get("lib")
        if isinstance(views, dict):
            view = views.get(corner) or views.get("typical")
            if not view:
                raise CannotMeasure(f"the [[macro]] {macro['name']} gives no {corner} Liberty")
            libs.append(ROOT / view)
    for lib in libs:
        require_file(lib, "Liberty")
    return libs


def spef_divider(path, design):
    require_file(path, "parasitics")
    with open(path, errors="replace") as stream:
        head = stream.read(4096)
    named = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
    divider = re.search(r"^\*DIVIDER\s+(\S)", head, re.M)
    if not head.startswith("*SPEF") or not divider:
        raise CannotMeasure(f"{path} is not a SPEF file with a *DIVIDER")
    if not named or named.group(1) != design:
        raise CannotMeasure(f"{path} holds the parasitics of {named.group(1) if named else 'no design'}, not {design}")
    return divider.group(1)


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def clock_session(level, corner, odb_path, spef, sdcs, configuration, work):
    libs = corner_libraries(level, corner, configuration)
    divider = spef_divider(spef, level)
    for sdc in sdcs:
        require_file(sdc, "constraints")
    stem = work / f"clocks_{corner}"
    table = stem.with_suffix(".tsv")
    table.unlink(missing_ok=True)
    lines = [f"set clock_libs {tcl_list(libs)}", f"set clock_odb {{{odb_path}}}", f"set clock_spef {{{spef}}}",
             f"set clock_divider {{{divider}}}", f"set clock_sdcs {tcl_list(sdcs)}", f"set clock_root {{{ROOT}}}",
             f"set clock_table {{{table}}}", f"set clock_skew {{{stem}}}", f"source {{{CLOCK_SESSION}}}"]
    script = stem.with_suffix(".tcl")
    script.write_text("\n".join(lines) + "\n")
    log = stem.with_suffix(".log")
    say(f"{level} clocks at {corner}: openroad, log {log}")
    code = run_tool(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)], log,
                    SESSION_SECONDS, f"the clock session at {corner}")
    text = log.read_text(errors="replace")
    errors = re.findall(r"^CLOCKS error (.*)$", text, re.M)
    if errors:
        raise CannotMeasure(f"clock session at {corner}: {errors[0]} (see {log})")
    if code != 0 or not re.search(r"^CLOCKS end$", text, re.M):
        raise CannotMeasure(f"the clock session at {corner} stopped with code {code}, see {log}")
    unmatched = len(re.findall(r"\.spef line \d+, .* not found", text))
    if unmatched:
        raise CannotMeasure(f"{unmatched} names in {spef} are not in the layout, see {log}")

    # Gather the latencies by clock and group
    latencies = {}
    for number, line in enumerate(require_file(table, "clock table").read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            group, clock, _, value = fields
            latencies.setdefault(clock, {}).setdefault(group, []).append(float(value))
        except ValueError:
            raise CannotMeasure(f"cannot read line {number} of {table}: {line!r}") from None
    skews = {kind: read_skew(stem.with_suffix(f".{kind}")) for kind in ("setup", "hold")}
    return latencies, skews


def read_skew(path):
    text = require_file(path, "skew report").read_text()
    skews, clock = {}, None
    for line in text.splitlines():
        named = re.match(r"^Clock (\S+)", line)
        if named:
            clock = named.group(1)
        value = re.match(r"^\s*(-?[\d.]+)\s+(setup|hold) skew", line)
        if value and clock:
            skews[clock] = float(value.group(1))
    if not skews:
        raise CannotMeasure(f"cannot read a skew in {path}")
    return skews


def measure_clocks(report, level, layout_odb, folder, args, work):
    configuration = sign_off_configuration(level)
    modes = {mode["name"]: mode["sdc"] for mode in configuration.get("mode", [])}
    if "func" not in modes:
        raise CannotMeasure(f"signoff/{level}.toml has no mode func")
    sdcs = [ROOT / sdc for sdc in modes["func"]]
    figures = {}
    for corner in args.corners:
        spef = Path(str(args.spef or folder / "parasitics" / "{corner}.spef").replace("{corner}", CORNERS[corner][0]))
        latencies, skews = clock_session(level, corner, layout_odb, spef, sdcs, configuration, work)
        if not latencies:
            raise CannotMeasure(f"no clock reaches a register at {corner}")
        for clock, groups in sorted(latencies.items()):
            entry = figures.setdefault(clock, {}).setdefault(corner, {})
            for group, values in sorted(groups.items()):
                entry[group] = {"pins": len(values), "min_ps": round(min(values), 1),
                                "mean_ps": round(statistics.fmean(values), 1), "max_ps": round(max(values), 1)}
            entry["skew_setup_ps"] = skews["setup"].get(clock)
            entry["skew_hold_ps"] = skews["hold"].get(clock)
            registers = entry.get("register")
            if not registers:
                raise CannotMeasure(f"{clock} reaches no register at {corner}")
            text = (f"{clock} at {corner}: registers {registers['min_ps']:.1f} / {registers['mean_ps']:.1f} / "
                    f"{registers['max_ps']:.1f} ps (min / mean / max of {registers['pins']})")
            for group, title in (("sram", "SRAMs"), ("block", "partitions")):
                if group in entry:
                    text += (f", {title} {entry[group]['min_ps']:.1f} / {entry[group]['mean_ps']:.1f} / "
                             f"{entry[group]['max_ps']:.1f} ps ({entry[group]['pins']})")
            text += f", skew {entry['skew_setup_ps']} ps setup, {entry['skew_hold_ps']} ps hold"
            report.add(level, f"clock/{clock}/{corner}", "reported", text, entry)
    report.add(level, "clock/reference", "reported",
               "sign-off holds registers on port paths within 5% of the period or 30 ps of the mean arrival (ASAP7)")
    if level == TOP and "slow" in args.corners:
        judge_tile_clocks(report, figures, args.partition_clock)
    return figures


def judge_tile_clocks(report, figures, clock_file):
    """The tile's insertion, and its registers against the partitions' flops and cfg_clk, at SS"""
    try:
        core = figures["core_clk"]["slow"]
        cfg = figures["cfg_clk"]["slow"]["register"]
        registers, blocks = core["register"], core["block"]
    except KeyError as missing:
        raise CannotMeasure(f"no {missing} figure of the tile's clocks at the slow corner")
    # The register group holds the partitions' clock pins too: take them out of the mean
    count = registers["pins"] - blocks["pins"]
    if count <= 0:
        raise CannotMeasure("the tile's core_clk reaches no register of its own")
    top_mean = (registers["mean_ps"] * registers["pins"] - blocks["mean_ps"] * blocks["pins"]) / count
    line = require_file(clock_file, "partition clock view").read_text().splitlines()
    found = re.match(r"mean_register_clock_arrival ([0-9.]+) ps", line[0] if line else "")
    if not found:
        raise CannotMeasure(f"no mean register clock arrival in {clock_file}")
    partition_flops = blocks["mean_ps"] + float(found.group(1))
    report.judge(TOP, "clock/insertion", round(top_mean, 1), top_mean <= TILE_INSERTION_PS,
                 f"core_clk registers of the tile at {top_mean:.1f} ps mean at SS (at most {TILE_INSERTION_PS:.0f})",
                 TILE_INSERTION_PS)
    gap = partition_flops - top_mean
    report.judge(TOP, "clock/partitions", round(gap, 1), abs(gap) <= PARTITION_BALANCE_PS,
                 f"partition flops at {partition_flops:.1f} ps ({blocks['mean_ps']:.1f} at the pins and "
                 f"{float(found.group(1)):.1f} inside), {gap:+.1f} ps from the tile's registers "
                 f"(within {PARTITION_BALANCE_PS:.0f})", PARTITION_BALANCE_PS)
    gap = cfg["mean_ps"] - top_mean
    report.judge(TOP, "clock/cfg_clk", round(gap, 1), abs(gap) <= CFG_BALANCE_PS,
                 f"cfg_clk registers at {cfg['mean_ps']:.1f} ps, {gap:+.1f} ps from the core_clk registers "
                 f"(within {CFG_BALANCE_PS:.0f})", CFG_BALANCE_PS)


# Five by seven glyphs for the map's labels
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110", "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111", "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010", "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110", "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110", "9": "01110 10001 10001 01111 00001 00010 01100",
    ".": "00000 00000 00000 00000 00000 01100 01100", "%": "11001 11010 00010 00100 01000 01011 10011",
    "m": "00000 00000 11010 10101 10101 10001 10001", "V": "10001 10001 10001 10001 10001 01010 00100",
    "D": "11100 10010 10001 10001 10001 10010 11100", "S": "01111 10000 10000 01110 00001 00001 11110",
    " ": "00000 00000 00000 00000 00000 00000 00000", "-": "00000 00000 00000 11111 00000 00000 00000",
}
PALETTE = np.array([[68, 1, 84], [59, 82, 139], [33, 145, 140], [94, 201, 98], [253, 231, 37]], dtype=float)


def colours(values):
    position = np.clip(values, 0.0, 1.0) * (len(PALETTE) - 1)
    lower = np.minimum(position.astype(int), len(PALETTE) - 2)
    fraction = (position - lower)[..., None]
    return (PALETTE[lower] * (1 - fraction) + PALETTE[lower + 1] * fraction).astype(np.uint8)


def draw_text(image, text, x, y, scale=2, colour=(0, 0, 0)):
    for character in text:
        rows = GLYPHS[character].split()
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "1":
                    top, left = y + row * scale, x + column * scale
                    image[top:top + scale, left:left + scale] = colour
        x += 6 * scale


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (len(data).to_bytes(4, "big") + kind + data
                + zlib.crc32(kind + data).to_bytes(4, "big"))

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def read_voltages(path):
    require_file(path, "voltage file")
    points = []
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        wanted = ("X location", "Y location", "Voltage")
        if not header or any(name not in header for name in wanted):
            raise CannotMeasure(f"{path} has no {', '.join(wanted)} columns")
        columns = [header.index(name) for name in wanted]
        for number, row in enumerate(rows, 2):
            try:
                if len(row) != len(header):
                    raise ValueError
                point = [float(row[column]) for column in columns]
            except ValueError:
                raise CannotMeasure(f"cannot read line {number} of {path}: {','.join(row)!r}") from None
            if not all(math.isfinite(value) for value in point):
                raise CannotMeasure(f"line {number} of {path} holds a value that is not a number")
            points.append(point)
    if not points:
        raise CannotMeasure(f"{path} holds no voltage")
    return np.array(points)


def draw_map(net, points, die, path):
    drops = np.abs(points[:, 2] - NETS[net])
    worst = int(np.argmax(drops))
    worst_mv = 1e3 * drops[worst]
    scale_mv = max(worst_mv, 1e-3)

    # Bin the drops, keeping the worst in each pixel
    width = 360
    pitch = (die[2] - die[0]) / width
    height = max(1, int(math.ceil((die[3] - die[1]) / pitch)))
    columns = np.clip(((points[:, 0] - die[0]) / pitch).astype(int), 0, width - 1)
    rows = np.clip(((die[3] - points[:, 1]) / pitch).astype(int), 0, height - 1)
    grid = np.full((height, width), -1.0)
    np.maximum.at(grid, (rows, columns), 1e3 * drops)

    # Close small gaps between rows of cells
    for _ in range(2):
        padded = np.pad(grid, 1, constant_values=-1.0)
        around = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                         for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(grid < 0, around, grid)

    # Compose the picture
    margin, title, bar = 8, 26, 16
    label = 6 * 2 * len(f"{scale_mv:.2f} mV")
    image = np.full((margin + title + height + margin, margin + width + margin + bar + 4 + label + margin, 3),
                    255, dtype=np.uint8)
    body = colours(grid / scale_mv)
    body[grid < 0] = (200, 200, 200)
    image[margin + title:margin + title + height, margin:margin + width] = body
    worst_row, worst_column = rows[worst] + margin + title, columns[worst] + margin
    for offset in range(-4, 5):
        for y, x in ((worst_row + offset, worst_column), (worst_row, worst_column + offset)):
            if margin + title <= y < margin + title + height and margin <= x < margin + width:
                image[y, x] = (255, 0, 0)
    ramp = np.linspace(1.0, 0.0, height)[:, None].repeat(bar, axis=1)
    left = margin + width + margin
    image[margin + title:margin + title + height, left:left + bar] = colours(ramp)
    draw_text(image, f"{scale_mv:.2f} mV", left + bar + 4, margin + title)
    draw_text(image, "0 mV", left + bar + 4, margin + title + height - 14)
    draw_text(image, f"{net} {worst_mv:.2f} mV {100 * drops[worst] / SUPPLY_V:.3f}%", margin, margin)
    write_png(path, image)
    return worst_mv, points[worst, 0], points[worst, 1]


def measure_ir(report, level, folder, layout, args):
    for net in NETS:
        name = f"ir_map/{net}"
        try:
            points = read_voltages((args.ir or folder / "ir") / f"{net}.voltage.csv")
            die = layout["die"] if layout else [points[:, 0].min(), points[:, 1].min(),
                                                points[:, 0].max(), points[:, 1].max()]
            args.images.mkdir(parents=True, exist_ok=True)
            image = args.images / f"ir_{level}_{net}.png"
            worst_mv, x, y = draw_map(net, points, die, image)
            report.add(level, name, "reported",
                       f"worst drop {worst_mv:.2f} mV ({100 * worst_mv / 1e3 / SUPPLY_V:.3f}% of {SUPPLY_V:g} V) "
                       f"at ({x:.2f}, {y:.2f}) um over {len(points)} pins, map {image}",
                       {"worst_mv": round(worst_mv, 3), "worst_pct": round(100 * worst_mv / 1e3 / SUPPLY_V, 4),
                        "image": str(image)})
        except CannotMeasure as error:
            report.add(level, name, "error", str(error))


def measure_level(report, level, args):
    folder = (args.signoff or ROOT / "build" / "signoff" / level).resolve()
    work = args.out / level
    work.mkdir(parents=True, exist_ok=True)
    layout_odb = (args.odb or folder / "layout" / "final.odb").resolve()
    say(f"{level}: sign-off folder {folder}, layout {layout_odb}")

    # Read the layout
    # The IR maps take the die from it, or else from the extent of the pins.
    layout, unread = None, ""
    if "layout" in args.only or "ir" in args.only:
        try:
            layout = read_layout(layout_odb, work)
        except CannotMeasure as error:
            unread = str(error)

    # Layout figures
    if "layout" in args.only:
        names = (["utilization_pct", "aspect"] if level == PARTITION else ["channel_um"]) + ["slvt_pct"]
        try:
            if layout is None:
                raise CannotMeasure(unread)
            if level == PARTITION:
                placed_odb = (args.placed or ROOT / "build" / level / "results" / "asap7" / level / "base" /
                              "3_place.odb").resolve()
                measure_outline(report, level, layout, read_layout(placed_odb, work / "placed"))
            else:
                measure_channels(report, level, layout)
            measure_slvt(report, level, layout)
        except CannotMeasure as error:
            for name in names:
                if not any(item["level"] == level and item["name"] == name for item in report.items):
                    report.add(level, name, "error", str(error))

    # Clock figures
    if "clocks" in args.only:
        try:
            measure_clocks(report, level, layout_odb, folder, args, work)
        except CannotMeasure as error:
            report.add(level, "clock", "error", str(error))

    # IR maps
    if "ir" in args.only:
        measure_ir(report, level, folder, layout, args)


def main():
    parser = argparse.ArgumentParser(description="Measure the targets that sign-off does not judge")
    parser.add_argument("--level", choices=LEVELS, action="append", help="level to measure (default: both)")
    parser.add_argument("--signoff", type=Path, help="sign-off folder of the level (default: build/signoff/LEVEL)")
    parser.add_argument("--odb", type=Path, help="layout database (default: layout/final.odb)")
    parser.add_argument("--placed", type=Path, help="placed partition database for the utilization target "
                        "(default: the flow's 3_place.odb)")
    parser.add_argument("--spef", help="parasitics, {corner} for SS or FF (default: parasitics/{corner}.spef)")
    parser.add_argument("--ir", type=Path, help="folder of NET.voltage.csv (default: ir/ in the sign-off folder)")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast"])
    parser.add_argument("--only", nargs="+", choices=["layout", "clocks", "ir"], default=["layout", "clocks", "ir"],
                        help="groups of figures to measure (default: all)")
    parser.add_argument("--partition-clock", type=Path, default=PARTITION_CLOCK_FILE,
                        help="the partition's mean register clock arrival at SS (default: its views)")
    parser.add_argument("--images", type=Path, default=ROOT / "runs" / "img", help="folder for the IR maps")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "measure", help="folder for the reports")
    args = parser.parse_args()
    levels = args.level or list(LEVELS)
    if len(levels) > 1 and (args.signoff or args.odb or args.spef or args.ir):
        parser.error("--signoff, --odb, --spef and --ir need a single --level")
    args.out = args.out.resolve()
    args.images = args.images.resolve()
    args.ir = args.ir.resolve() if args.ir else None
    args.spef = str(Path(args.spef).resolve()) if args.spef else None

    report = Report()
    say(f"measuring {', '.join(args.only)} of {', '.join(levels)}")
    for level in levels:
        measure_level(report, level, args)

    # Write the reports
    stem = args.out / ("measure" if len(levels) > 1 else f"measure_{levels[0]}")
    failures = report.failures()
    lines = [f"Measurements of {', '.join(levels)}: {', '.join(args.only)}", ""]
    for level in levels:
        lines += [level, "-" * len(level)]
        lines += [f"{item['status']:<9} {item['name']:<24} {item['text']}" for item in report.items
                  if item["level"] == level]
        lines.append("")
    lines.append(f"{len(failures)} missed or not measured" if failures else f"every target met ({', '.join(args.only)})")
    stem.with_suffix(".txt").write_text("\n".join(lines) + "\n")
    stem.with_suffix(".json").write_text(json.dumps({"levels": levels, "items": report.items,
                                                     "failures": len(failures)}, indent=2) + "\n")
    say(f"reports {stem}.txt and {stem}.json")
    if failures:
        say(f"FAIL {len(failures)} missed or not measured: {', '.join(f['level'] + ' ' + f['name'] for f in failures)}")
        sys.exit(1)
    say(f"every target met ({', '.join(args.only)})")


if __name__ == "__main__":
    main()
