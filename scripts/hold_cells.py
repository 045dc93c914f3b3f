#!/usr/bin/env python3
# Hold and repair cell classes

import argparse
import csv
import json
import os
import re
import statistics
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = FLOW_HOME / "platforms" / "asap7"
SESSION = Path(__file__).resolve().parent / "hold_cells.tcl"
LEVELS = ("pe_cluster", "npu_tile")
PARTITION_VIEWS = ROOT / "build" / "pe_cluster" / "views"
SESSION_SECONDS = 3600
# Warnings that leave a figure unmeasured
FATAL_WARNINGS = ("[WARNING GRT-0008]",)

BUFFER = re.compile(r"^(BUF|HB)")
HOLD = re.compile(r"^hold\d+$")
REGISTER = re.compile(r"^(S?DF|DHL|DLL)")
PHYSICAL = ("TAP", "FILLER", "PHY_EDGE", "DECAP")
CLOCK_TREE = ("clkbuf", "clkload", "delaybuf")
CLOCK_LEVELLING = re.compile(r"(clock_tap|clock_delay|_sram_buffer)\d*$")
REPAIR = re.compile(r"^(rebuffer|split|place|wire|fanout|load_slew|input|output|clone|gate_clone)\d")
PORT_BUFFER = re.compile(r"^[A-Za-z_]+\d*_buffer$")
VERILOG_CELL = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")

HOLD_CLASSES = ("scan hop", "scan port", "SRAM input", "partition pin", "from input port",
                "to output port", "inside")
ADDED_CLASSES = ("clock tree", "hold buffers", "setup and design repair", "other")
DIFFERENCE_BINS = ((None, -5.0, "below -5"), (-5.0, 0.0, "-5 to 0"), (0.0, 5.0, "0 to 5"),
                   (5.0, 10.0, "5 to 10"), (10.0, 20.0, "10 to 20"), (20.0, None, "above 20"))


class CannotReport(Exception):
    pass


def say(text):
    print(f"hold_cells: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def need_file(path, what):
    path = Path(path)
    if not path.is_file():
        raise CannotReport(f"no {what} {path}")
    return path


def parse_arguments():
    parser = argparse.ArgumentParser(description="Classify the cells that hold repair and the later stages added.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("odb", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--spef", type=Path, help="parasitics of a routed database")
    parser.add_argument("--parasitics", choices=("placement", "global_route"),
                        help="estimate the parasitics of an unrouted database instead of reading a SPEF")
    parser.add_argument("--run", required=True, help="run name, used in the output file names")
    parser.add_argument("--power", type=Path, help="sign-off instance power table (instances.tsv)")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist (default: 1_2_yosys.v beside the database)")
    parser.add_argument("--logs", type=Path, help="flow log folder (default: the run's logs folder)")
    parser.add_argument("--views", type=Path, default=PARTITION_VIEWS, help="partition view folder, for the tile")
    parser.add_argument("--mode", choices=("shift", "func"), default="shift")
    arguments = parser.parse_args()
    if arguments.spef is None and arguments.parasitics is None:
        parser.error("give a SPEF or --parasitics")
    if arguments.spef is not None and arguments.parasitics is not None:
        parser.error("give either a SPEF or --parasitics, not both")
    return arguments


# Flow settings

def flow_settings(level, names, required=True):
    config = need_file(ROOT / "flow" / level / "config.mk", "flow configuration")
    command = ["make", "-C", str(FLOW_HOME), "--no-print-directory", f"DESIGN_CONFIG={config}",
               f"WORK_HOME=/tmp/hold_cells_{level}", "FLOW_STAGE=cts", *[f"print-{name}" for name in names]]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotReport(f"cannot read the flow settings of {level}: {result.stderr.strip()[-300:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if missing and required:
        raise CannotReport(f"the flow settings of {level} give no {', '.join(missing)}")
    return values


def fast_libraries(level, views):
    libraries = [Path(item) for item in flow_settings(level, ["FAST_LIB_FILES"])["FAST_LIB_FILES"]]

    # Take the partition's view from the folder given
    libraries = [views / lib.name if lib.parent == PARTITION_VIEWS else lib for lib in libraries]
    for lib in libraries:
        need_file(lib, "Liberty")
    return libraries


def mode_constraints(level, mode):
    names = ["func.sdc", f"{level}.sdc"] if mode == "func" else ["shift.sdc", f"{level}.sdc", f"{level}_shift.sdc"]
    return [str(need_file(ROOT / "constraints" / name, "constraints")) for name in names]


# Session

def tcl_word(value):
    text = str(value)
    if re.search(r"[{}\\\s\[\]$\"]", text):
        if "{" in text or "}" in text:
            raise CannotReport(f"cannot pass {text} to the session")
        return "{" + text + "}"
    return text


def run_session(arguments, work, libraries, constraints):
    parasitics = arguments.parasitics or "spef"
    settings = {"hold_adjustments": "", "hold_layers": ""}
    if parasitics == "global_route":
        route = flow_settings(arguments.level, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"])
        adjustments = flow_settings(arguments.level, ["GRT_LAYER_ADJUSTMENTS"], required=False)
        settings["hold_adjustments"] = " ".join(adjustments.get("GRT_LAYER_ADJUSTMENTS", []))
        settings["hold_layers"] = f"{route['MIN_ROUTING_LAYER'][0]}-{route['MAX_ROUTING_LAYER'][0]}"
    settings.update({
        "hold_libs": " ".join(tcl_word(lib) for lib in libraries),
        "hold_sdcs": " ".join(tcl_word(sdc) for sdc in constraints),
    })
    values = {
        "hold_odb": arguments.odb.resolve(),
        "hold_spef": arguments.spef.resolve() if arguments.spef else "",
        "hold_parasitics": parasitics,
        "hold_platform": PLATFORM_DIR,
        "hold_root": ROOT,
        "hold_work": work.resolve(),
    }
    lines = [f"set {name} [list {value}]" for name, value in settings.items()]
    lines += [f"set {name} {tcl_word(value) if str(value) else '{}'}" for name, value in values.items()]
    lines.append(f"source {tcl_word(SESSION)}")
    wrapper = work / "session.tcl"
    wrapper.write_text("\n".join(lines) + "\n")

    log_path = work / "session.log"
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", str(wrapper)]
    say(f"running {' '.join(command)}")
    started = time.time()
    errors = []
    warnings = Counter()
    ended = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
        for line in process.stdout:
            log.write(line)
            if line.startswith("HOLD "):
                say(f"session: {line[5:].strip()} ({time.time() - started:.0f} s)")
                if line.startswith("HOLD error"):
                    errors.append(line.strip())
                if line.startswith("HOLD end"):
                    ended = True
            elif line.startswith("[ERROR") or line.startswith("Error"):
                errors.append(line.strip())
            elif line.startswith(FATAL_WARNINGS):
                errors.append(line.strip())
            elif line.startswith("[WARNING"):
                warnings[line.split("]")[0] + "]"] += 1
        try:
            code = process.wait(timeout=SESSION_SECONDS)
        except subprocess.TimeoutExpired:
            process.kill()
            raise CannotReport(f"the session ran past {SESSION_SECONDS} s, see {log_path}")
    if warnings:
        say("session warnings: " + ", ".join(f"{name} x{count}" for name, count in sorted(warnings.items())))
    if code != 0 or errors or not ended:
        detail = "; ".join(errors[:3]) or f"exit code {code}"
        raise CannotReport(f"the OpenROAD session failed: {detail} (see {log_path})")
    say(f"session took {time.time() - started:.0f} s")
    return time.time() - started


# Session tables

def read_rows(path, columns):
    path = need_file(path, "session table")
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != columns:
                raise CannotReport(f"cannot parse line {number} of {path}: {line.strip()[:120]}")
            rows.append(fields)
    return rows


class Layout:
    def __init__(self, work):
        self.cells = {}
        for name, master, width, height, x, y, block, status in read_rows(work / "cells.tsv", 8):
            self.cells[plain(name)] = {"master": master, "area": float(width) * float(height),
                                       "x": float(x), "y": float(y), "block": block == "1"}
        self.ports = {}
        for name, direction, x, y in read_rows(work / "ports.tsv", 4):
            self.ports[plain(name)] = {"direction": direction, "x": float(x), "y": float(y)}
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = defaultdict(dict)
        for net, inst, pin, direction in read_rows(work / "pins.tsv", 4):
            net = plain(net)
            inst = plain(inst)
            pin = plain(pin)
            if inst:
                self.pins[inst][pin] = (net, direction)
                drives = direction == "OUTPUT"
                endpoint = (inst, pin)
            else:
                drives = direction == "INPUT"
                endpoint = ("", pin)
            if direction == "INOUT":
                continue
            if drives:
                if net in self.driver:
                    raise CannotReport(f"net {net} has two drivers, {self.driver[net]} and {endpoint}")
                self.driver[net] = endpoint
            else:
                self.loads[net].append(endpoint)
        self.clock_ports = {plain(source) for _, source in read_rows(work / "clocks.tsv", 2)}
        self.final_sinks_of = {}

    def master(self, inst):
        return self.cells[inst]["master"]

    def is_buffer(self, inst):
        return inst != "" and not self.cells[inst]["block"] and bool(BUFFER.match(self.master(inst)))

    def buffer_nets(self, inst):
        inputs = [net for net, direction in self.pins[inst].values() if direction == "INPUT"]
        outputs = [net for net, direction in self.pins[inst].values() if direction == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            raise CannotReport(f"buffer {inst} ({self.master(inst)}) has {len(inputs)} inputs and {len(outputs)} outputs")
        return inputs[0], outputs[0]

    def trace_back(self, net):
        # Follow buffers back to the real driver
        buffers = []
        nets = [net]
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return None, buffers, nets
            inst, _ = driver
            if not self.is_buffer(inst):
                return driver, buffers, nets
            if inst in buffers:
                raise CannotReport(f"buffer loop through {inst}")
            buffers.append(inst)
            net = self.buffer_nets(inst)[0]
            nets.append(net)

    def final_sinks(self, net):
        if net in self.final_sinks_of:
            return self.final_sinks_of[net]
        self.final_sinks_of[net] = []
        sinks = []
        for inst, pin in self.loads.get(net, []):
            if self.is_buffer(inst):
                sinks += self.final_sinks(self.buffer_nets(inst)[1])
            else:
                sinks.append((inst, pin))
        self.final_sinks_of[net] = sinks
        return sinks

    def position(self, endpoint):
        inst, pin = endpoint
        item = self.cells[inst] if inst else self.ports[pin]
        return item["x"], item["y"]

    def distance(self, first, second):
        (x1, y1), (x2, y2) = self.position(first), self.position(second)
        return abs(x1 - x2) + abs(y1 - y2)

    def is_register_output(self, endpoint):
        inst, pin = endpoint
        return inst != "" and bool(REGISTER.match(self.master(inst))) and pin in ("Q", "QN")

    def is_scan_input(self, endpoint):
        inst, pin = endpoint
        return inst != "" and pin == "SI" and self.master(inst).startswith("SDFH")


def read_starts(work):
    starts = {}
    for pin, kind, start, slack in read_rows(work / "starts.tsv", 4):
        starts[plain(pin)] = (kind, plain(start))
    return starts


def read_arrivals(work):
    arrivals = defaultdict(dict)
    for cell, pin, clock, early, late in read_rows(work / "arrivals.tsv", 5):
        arrivals[plain(cell)][clock] = (float(early), float(late))
    return arrivals


def read_wires(work):
    path = work / "wires.tsv"
    if not path.is_file():
        return None
    return {plain(net): float(length) for net, length in read_rows(path, 2)}


def base_name(inst):
    return inst.rsplit("/", 1)[-1]


def is_hold(inst):
    return bool(HOLD.match(base_name(inst)))


# Classification

def sink_class(layout, starts, sink, root):
    inst, pin = sink
    if inst == "":
        if pin.startswith("scan_out"):
            if root is not None and layout.is_register_output(root):
                return "scan port"
            raise CannotReport(f"scan port {pin} is fed from {root}, not from a register")
        return "to output port"
    cell = layout.cells[inst]
    if cell["block"]:
        return "SRAM input" if cell["master"].startswith("fakeram") else "partition pin"
    if layout.is_scan_input(sink):
        if root is not None and layout.is_register_output(root):
            return "scan hop"
        if root is not None and root[0] == "" and root[1].startswith("scan_in"):
            return "scan port"
        if root is not None and root[0] != "" and layout.cells[root[0]]["block"]:
            return "scan port"
        raise CannotReport(f"scan input {inst}/SI is driven from {root}")
    key = f"{inst}/{pin}"
    if key not in starts:
        raise CannotReport(f"no path start was traced for {key}")
    kind, start = starts[key]
    if kind == "port" and start not in layout.clock_ports:
        return "from input port"
    if kind in ("pin", "port"):
        return "inside"
    raise CannotReport(f"no hold path passes {key}")


def classify_hold_buffers(layout, starts):
    buffers = {}
    for inst in sorted(layout.cells):
        if not is_hold(inst):
            continue
        if not layout.is_buffer(inst):
            raise CannotReport(f"hold cell {inst} is a {layout.master(inst)}, not a buffer")
        input_net, output_net = layout.buffer_nets(inst)
        root, _, _ = layout.trace_back(input_net)
        sinks = layout.final_sinks(output_net)
        if not sinks:
            raise CannotReport(f"hold buffer {inst} drives nothing")
        classes = sorted({sink_class(layout, starts, sink, root) for sink in sinks})
        name = classes[0] if len(classes) == 1 else "mixed (" + " + ".join(classes) + ")"
        buffers[inst] = name
    return buffers


def scan_paths(layout):
    # Trace every scan input and scan output port back through its buffers
    paths = []
    for inst in sorted(layout.cells):
        if not layout.master(inst).startswith("SDFH") or "SI" not in layout.pins[inst]:
            continue
        sink = (inst, "SI")
        root, buffers, nets = layout.trace_back(layout.pins[inst]["SI"][0])
        paths.append({"sink": sink, "root": root, "buffers": buffers, "nets": nets})
    for port, item in sorted(layout.ports.items()):
        if port.startswith("scan_out") and item["direction"] == "OUTPUT":
            nets = [net for net, loads in layout.loads.items() if ("", port) in loads]
            if len(nets) != 1:
                raise CannotReport(f"scan port {port} is on {len(nets)} nets")
            root, buffers, path_nets = layout.trace_back(nets[0])
            paths.append({"sink": ("", port), "root": root, "buffers": buffers, "nets": path_nets})
    return paths


def parse_netlist(path):
    modules = {}
    top_candidates = []
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                name = line.split()[1].split("(")[0]
                current = plain(name)
                modules[current] = []
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            match = VERILOG_CELL.match(line)
            if match and match.group(1) not in ("module", "assign", "wire", "input", "output", "inout", "reg"):
                modules[current].append((plain(match.group(1)), plain(match.group(2))))
    used = {kind for cells in modules.values() for kind, _ in cells}
    top_candidates = [name for name in modules if name not in used]
    if len(top_candidates) != 1:
        raise CannotReport(f"netlist {path} has {len(top_candidates)} top modules")
    names = set()
    stack = [(top_candidates[0], "")]
    while stack:
        module, prefix = stack.pop()
        for kind, inst in modules[module]:
            if kind in modules:
                stack.append((kind, f"{prefix}{inst}/"))
            else:
                names.add(prefix + inst)
    return names


def added_class(layout, inst):
    master = layout.master(inst)
    name = base_name(inst)
    if name.startswith(PHYSICAL) or master.startswith(PHYSICAL):
        return "physical"
    if is_hold(inst):
        return "hold buffers"
    # Clock buffers carry their net's name, slashes included
    if inst.startswith(CLOCK_TREE) or name.startswith(CLOCK_TREE) or \
            CLOCK_LEVELLING.search(name) or any(inst.startswith(port + "_") for port in layout.clock_ports):
        return "clock tree"
    port_names = {re.sub(r"\[.*", "", port) for port in layout.ports}
    if REPAIR.match(name) or (PORT_BUFFER.match(name) and name.rsplit("_buffer", 1)[0].rstrip("0123456789") in port_names):
        return "setup and design repair"
    return "other"


def read_hold_tables(folder):
    # Take the last row of each hold table, the one above its RSZ-0032 line
    found = []
    if folder is None or not folder.is_dir():
        return found
    for log in sorted(folder.glob("*.log")):
        last_row = None
        with open(log, errors="replace") as text:
            for line in text:
                if re.match(r"^\s*final\s*\|", line):
                    last_row = line.strip()
                match = re.search(r"RSZ-0032\] Inserted (\d+) hold buffers", line)
                if match:
                    if last_row is None:
                        raise CannotReport(f"{log.name}: hold buffer line without a table row above it")
                    fields = [field.strip() for field in last_row.split("|")]
                    if len(fields) < 4:
                        raise CannotReport(f"{log.name}: cannot parse the table row {last_row}")
                    found.append((log.name, int(match.group(1)), fields[1], fields[2], last_row, line.strip()))
                    last_row = None
    return found


# Power

def read_power(path):
    path = need_file(path, "power table")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CannotReport(f"unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise CannotReport(f"cannot parse line {number} of {path}")
            power[plain(fields[0])] = (float(fields[4]), float(fields[5]))
    total = sum(item[1] for item in power.values())
    leakage = sum(item[0] for item in power.values())
    # Share out the sign-off totals when its report stands beside the table
    # The report's total carries the SRAMs' stated power, which the instance table leaves out.
    report = path.parent.parent / "report.json"
    figures = None
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        if "power_mw" not in figures or "leakage_power_mw" not in figures:
            raise CannotReport(f"{report} gives no power_mw or leakage_power_mw")
        say(f"instance table sums {total * 1e3:.3f} mW, leakage {leakage * 1e3:.3f} mW; "
            f"{report} gives {figures['power_mw']:.3f} mW, leakage {figures['leakage_power_mw']:.3f} mW")
        return power, figures["power_mw"] / 1e3, figures["leakage_power_mw"] / 1e3, figures, (total, leakage)
    return power, total, leakage, figures, (total, leakage)


# Tables

class Table:
    def __init__(self, layout, power, cell_area):
        self.layout = layout
        self.power = power
        self.cell_area = cell_area

    def row(self, name, insts):
        area = sum(self.layout.cells[inst]["area"] for inst in insts)
        row = {"class": name, "cells": len(insts), "area_um2": area,
               "area_pct": 100.0 * area / self.cell_area if self.cell_area else 0.0}
        if self.power is None:
            row["power_pct"] = row["leakage_pct"] = "not measured"
        else:
            table, total, leakage, _, _ = self.power
            missing = [inst for inst in insts if inst not in table]
            if missing:
                raise CannotReport(f"{len(missing)} cells of class {name} are not in the power table, e.g. {missing[0]}")
            row["power_pct"] = 100.0 * sum(table[inst][1] for inst in insts) / total
            row["leakage_pct"] = 100.0 * sum(table[inst][0] for inst in insts) / leakage
        return row


def format_number(value, digits):
    return value if isinstance(value, str) else f"{value:,.{digits}f}"


def rst_table(headers, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(headers, widths)), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return lines


def class_lines(rows):
    headers = ["class", "cells", "area um2", "% cell area", "% power", "% leakage"]
    body = [[row["class"], f"{row['cells']:,}", format_number(row["area_um2"], 1), format_number(row["area_pct"], 2),
             format_number(row["power_pct"], 2), format_number(row["leakage_pct"], 2)] for row in rows]
    return rst_table(headers, body)


def difference_bin(value):
    for low, high, label in DIFFERENCE_BINS:
        if (low is None or value > low) and (high is None or value <= high):
            return label
    raise CannotReport(f"no bin for {value}")


def parse_samples(work):
    path = need_file(work / "samples.txt", "session table")
    samples = []
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("SAMPLE "):
            current = {"pin": line.split()[1], "clock_to_output": None, "hold": None, "slack": None, "buffers": 0}
            samples.append(current)
            continue
        if current is None:
            continue
        fields = line.split()
        edge = next((i for i, field in enumerate(fields) if field in ("^", "v")), None)
        numbers = fields[:edge] if edge is not None else []
        if "/QN (SDFH" in line and current["clock_to_output"] is None and len(numbers) >= 2:
            current["clock_to_output"] = float(numbers[-2])
        elif "/Y (" in line and HOLD.match(base_name(fields[-2].rsplit("/", 1)[0])):
            current["buffers"] += 1
        elif "clock network delay" in line:
            current["capture_clock" if "launch_clock" in current else "launch_clock"] = float(fields[1])
        elif "clock reconvergence pessimism" in line:
            current["pessimism"] = float(fields[0])
        elif "library hold time" in line:
            current["hold"] = float(fields[0])
        elif line.strip().endswith("(MET)") or line.strip().endswith("(VIOLATED)"):
            current["slack"] = float(fields[0])
    for sample in samples:
        if sample["hold"] is None or sample["slack"] is None:
            raise CannotReport(f"cannot read the sample path to {sample['pin']} in {path}")
    return samples


def main():
    arguments = parse_arguments()
    started = time.time()
    name = f"{arguments.level}_{arguments.run}"
    need_file(arguments.odb, "database")
    if arguments.spef is not None:
        need_file(arguments.spef, "SPEF")
    need_file(SESSION, "session script")
    arguments.output.mkdir(parents=True, exist_ok=True)
    work = arguments.output / f"{name}.work"
    work.mkdir(exist_ok=True)
    netlist = arguments.netlist or arguments.odb.parent / "1_2_yosys.v"
    if arguments.netlist is not None:
        need_file(netlist, "netlist")
    power = read_power(arguments.power) if arguments.power else None
    if power:
        say(f"power table {arguments.power}: {len(power[0]):,} cells")

    # Run the timing session
    libraries = fast_libraries(arguments.level, arguments.views)
    constraints = mode_constraints(arguments.level, arguments.mode)
    say(f"{name}: {len(libraries)} Liberty files at FF, mode {arguments.mode}")
    session_seconds = run_session(arguments, work, libraries, constraints)

    # Read the session tables
    layout = Layout(work)
    starts = read_starts(work)
    arrivals = read_arrivals(work)
    wires = read_wires(work)
    samples = parse_samples(work)
    say(f"read {len(layout.cells):,} cells, {len(layout.driver):,} driven nets, {len(starts)} traced functional pins")

    logic = [inst for inst, cell in layout.cells.items()
             if not cell["block"] and not inst.startswith(PHYSICAL) and not cell["master"].startswith(PHYSICAL)]
    cell_area = sum(layout.cells[inst]["area"] for inst in logic)
    table = Table(layout, power, cell_area)

    # Classify the hold buffers
    hold = classify_hold_buffers(layout, starts)
    say(f"classified {len(hold):,} hold buffers")
    by_class = defaultdict(list)
    for inst, kind in hold.items():
        by_class[kind].append(inst)
    order = [kind for kind in HOLD_CLASSES if kind in by_class] + sorted(k for k in by_class if k not in HOLD_CLASSES)
    hold_rows = [table.row(kind, by_class[kind]) for kind in order]
    hold_rows.append(table.row("all hold buffers", list(hold)))
    hold_masters = Counter(layout.master(inst) for inst in hold)

    # Measure the scan hops
    paths = scan_paths(layout)
    hops = []
    port_paths = []
    other_paths = []
    for path in paths:
        root = path["root"]
        if path["sink"][0] and root is not None and layout.is_register_output(root):
            hops.append(path)
        elif (root is not None and root[0] == "" and root[1].startswith("scan_in")) or path["sink"][0] == "" or \
                (root is not None and root[0] != "" and layout.cells[root[0]]["block"]):
            port_paths.append(path)
        else:
            other_paths.append(path)
    if other_paths:
        example = other_paths[0]
        raise CannotReport(f"{len(other_paths)} scan inputs have another driver, e.g. {example['sink']} from {example['root']}")
    hop_rows = []
    for path in hops:
        launch = path["root"][0]
        capture = path["sink"][0]
        hold_count = sum(1 for inst in path["buffers"] if is_hold(inst))
        common = sorted(set(arrivals.get(launch, {})) & set(arrivals.get(capture, {})))
        if not common:
            raise CannotReport(f"no common clock arrival for the hop {launch} to {capture}")
        clock = "core_clk" if "core_clk" in common else common[0]
        launch_early, launch_late = arrivals[launch][clock]
        capture_early, capture_late = arrivals[capture][clock]
        launch_leaf = layout.pins[launch]["CLK"][0]
        capture_leaf = layout.pins[capture]["CLK"][0]
        hop_rows.append({
            "launch": launch, "capture": capture, "clock": clock,
            "launch_ps": launch_late, "capture_ps": capture_late,
            "difference_ps": capture_late - launch_late,
            "hold_relation_ps": capture_late - launch_early,
            "same_leaf": launch_leaf == capture_leaf, "launch_leaf": launch_leaf, "capture_leaf": capture_leaf,
            "distance_um": layout.distance(path["root"], path["sink"]),
            "hold_buffers": hold_count, "buffers": len(path["buffers"]),
        })
    say(f"measured {len(hop_rows):,} scan hops and {len(port_paths)} scan port paths")

    # Sum the scan wires
    scan_nets = set()
    scan_buffers = set()
    segment_um = 0.0
    for path in hops + port_paths:
        scan_nets.update(path["nets"])
        scan_buffers.update(path["buffers"])
        points = [path["sink"]] + [(inst, "A") for inst in path["buffers"]] + ([path["root"]] if path["root"] else [])
        segment_um += sum(layout.distance(points[i], points[i + 1]) for i in range(len(points) - 1))
    pure_nets = []
    shared_nets = []
    for net in scan_nets:
        loads = layout.loads.get(net, [])
        if all(layout.is_scan_input(load) or load[0] in scan_buffers or (load[0] == "" and load[1].startswith("scan_out"))
               for load in loads):
            pure_nets.append(net)
        else:
            shared_nets.append(net)
    flop_um = sum(row["distance_um"] for row in hop_rows)
    port_um = sum(layout.distance(path["root"], path["sink"]) for path in port_paths if path["root"])
    if wires is None:
        pure_length = shared_length = "not routed"
        unmeasured = []
    else:
        unmeasured = [net for net in scan_nets if net not in wires]
        pure_length = sum(wires.get(net, 0.0) for net in pure_nets)
        shared_length = sum(wires.get(net, 0.0) for net in shared_nets)

    # Compare with the synthesized netlist
    added_rows = []
    added_other = Counter()
    physical_count = 0
    synthesized = None
    if netlist.is_file():
        say(f"reading the synthesized netlist {netlist}")
        synthesized = parse_netlist(netlist)
        added = [inst for inst in layout.cells if inst not in synthesized]
        removed = len([inst for inst in synthesized if inst not in layout.cells])
        added_by = defaultdict(list)
        for inst in added:
            added_by[added_class(layout, inst)].append(inst)
        physical_count = len(added_by.pop("physical", []))
        for inst in added_by.get("other", []):
            added_other[re.sub(r"[\d_]+$", "", re.sub(r"\d+", "N", inst))] += 1
        added_rows = [table.row(kind, added_by[kind]) for kind in ADDED_CLASSES if kind in added_by]
        added_rows.append(table.row("all added cells", [inst for kind in added_by for inst in added_by[kind]]))
        clock_masters = Counter(layout.master(inst) for inst in added_by.get("clock tree", []))
    else:
        say(f"no synthesized netlist at {netlist}, so added cells are not classified")

    hold_tables = read_hold_tables(arguments.logs or Path(str(arguments.odb.resolve().parent).replace("/results/", "/logs/")))

    # Write the report
    lines = [f"Hold cells of {arguments.level}, run {arguments.run}", "=" * 40, ""]
    lines += [
        f"Database: {arguments.odb}",
        f"Parasitics: {arguments.spef if arguments.spef else 'estimated, ' + arguments.parasitics}",
        f"Timing: FF corner, mode {arguments.mode} ({', '.join(Path(sdc).name for sdc in constraints)}), propagated clocks",
        f"Power: {arguments.power if arguments.power else 'not measured'}",
        f"Cell area: {cell_area:,.1f} um2 of {len(logic):,} standard cells (taps, fill, decap and edge cells excluded)",
        "",
    ]
    if power:
        _, total, leakage, figures, (table_total, table_leakage) = power
        lines.append(f"Shares are of {total * 1e3:.3f} mW and of {leakage * 1e3:.3f} mW leakage"
                     + (" (sign-off report figures power_mw and leakage_power_mw)" if figures else " (instance table sums)")
                     + f". The instance table sums {table_total * 1e3:.3f} mW and {table_leakage * 1e3:.3f} mW leakage; "
                     "the SRAMs' stated power makes the difference.")
        lines.append("")
    lines += ["Hold buffers by the pins they delay", "-" * 35, ""]
    lines += class_lines(hold_rows)
    lines += ["", "Hold buffer cells: " + ", ".join(f"{master} x{count:,}" for master, count in hold_masters.most_common()), ""]
    lines += ["Classes follow each hold buffer's output through BUF and HB cells to the pins it delays, "
              "and its input back to the real driver. A scan input driven from a QN is a scan hop. "
              "Functional pins take the start of their shortest path at FF: a level input port makes "
              "'from input port', a register or macro 'inside'.", ""]

    lines += ["Hold repair in the flow logs", "-" * 28, ""]
    if hold_tables:
        lines += rst_table(["log", "inserted", "resized (final row)", "buffers (final row)"],
                           [[log, f"{count:,}", resized, buffers] for log, count, resized, buffers, _, _ in hold_tables])
        lines += [""] + [f"{log}: {row}" for log, _, _, _, row, _ in hold_tables] + [""]
        lines.append(f"Inserted in all: {sum(item[1] for item in hold_tables):,}; hold cells in this database: {len(hold):,}")
    else:
        lines.append("No flow log with a hold table was read.")
    lines.append("")

    lines += ["Scan hops", "-" * 9, ""]
    groups = (("within a leaf", [row for row in hop_rows if row["same_leaf"]]),
              ("between leaves", [row for row in hop_rows if not row["same_leaf"]]))
    body = []
    for label, rows in groups:
        if not rows:
            body.append([label, "0", "", "", "", "", "", ""])
            continue
        body.append([label, f"{len(rows):,}", f"{sum(1 for row in rows if row['hold_buffers']):,}",
                     f"{sum(row['hold_buffers'] for row in rows):,}",
                     f"{statistics.mean(row['hold_buffers'] for row in rows):.2f}",
                     f"{max(row['hold_buffers'] for row in rows)}",
                     f"{statistics.mean(row['difference_ps'] for row in rows):.1f}",
                     f"{statistics.mean(row['distance_um'] for row in rows):.1f}"])
    lines += rst_table(["hops", "count", "with hold buffers", "hold buffers", "per hop", "most", "mean capture - launch ps",
                        "mean distance um"], body)
    lines.append("")
    for label, rows in groups:
        if not rows:
            continue
        lines.append(f"Capture minus launch arrival, hops {label} (late rise arrivals at FF, ps)")
        lines.append("")
        binned = defaultdict(list)
        for row in rows:
            binned[difference_bin(row["difference_ps"])].append(row)
        lines += rst_table(["ps", "hops", "hold buffers", "per hop"],
                           [[item[2], f"{len(binned[item[2]]):,}", f"{sum(r['hold_buffers'] for r in binned[item[2]]):,}",
                             f"{statistics.mean(r['hold_buffers'] for r in binned[item[2]]):.2f}" if binned[item[2]] else ""]
                            for item in DIFFERENCE_BINS])
        lines.append("")
    if hop_rows:
        later = [row for row in hop_rows if not row["same_leaf"] and row["difference_ps"] > 5.0]
        lines.append(f"Hops between leaves with capture more than 5 ps after launch: {len(later):,}, "
                     f"with {sum(row['hold_buffers'] for row in later):,} hold buffers.")
        lines.append(f"Mean hold relation (late capture minus early launch, derates in): "
                     f"{statistics.mean(row['hold_relation_ps'] for row in hop_rows):.1f} ps.")
    lines.append(f"Scan port paths (scan_in to SI, last QN to scan_out, partition pins): {len(port_paths)}, "
                 f"with {sum(sum(1 for i in p['buffers'] if is_hold(i)) for p in port_paths)} hold buffers.")
    lines.append("")
    lines.append("Sample paths to a scan input (report_checks -path_delay min, FF)")
    lines.append("")
    lines += rst_table(["endpoint", "hold buffers", "launch clock ps", "capture clock ps", "pessimism removed ps",
                        "clock to QN ps", "library hold time ps", "slack ps"],
                       [[plain(sample["pin"]), str(sample["buffers"]),
                         *[f"{sample[key]:.2f}" if sample.get(key) is not None else ""
                           for key in ("launch_clock", "capture_clock", "pessimism", "clock_to_output", "hold", "slack")]]
                        for sample in samples])
    lines.append("")

    lines += ["Scan wires", "-" * 10, ""]
    lines.append(f"Nets from each QN or scan_in to the next SI or scan_out, through any buffers: {len(scan_nets):,}.")
    lines.append(f"Scan-only nets: {len(pure_nets):,}, routed length {format_number(pure_length, 1)} um.")
    lines.append(f"Nets shared with functional loads (QN nets mostly), counted once with their whole length: "
                 f"{len(shared_nets):,}, routed length {format_number(shared_length, 1)} um.")
    if unmeasured:
        lines.append(f"Nets without a wire length in the router's report: {len(unmeasured):,}.")
    lines.append(f"Manhattan distance between cell centres: {flop_um:,.1f} um flop to flop over {len(hop_rows):,} hops, "
                 f"{port_um:,.1f} um on port paths, {segment_um:,.1f} um along every segment through the buffers.")
    lines.append("")

    if synthesized is not None:
        lines += ["Cells added after synthesis", "-" * 27, ""]
        lines.append(f"Synthesized netlist {netlist}: {len(synthesized):,} cells; layout {len(layout.cells):,} cells, "
                     f"{len(layout.cells) - physical_count - sum(1 for i in layout.cells if i in synthesized):,} added logic cells, "
                     f"{physical_count:,} taps, fill, decap and edge cells; {removed:,} synthesized cells gone.")
        lines.append("")
        lines += class_lines(added_rows)
        lines.append("")
        if clock_masters:
            lines.append("Clock tree cells: " + ", ".join(f"{m} x{c}" for m, c in clock_masters.most_common()))
        if added_other:
            lines.append("Other added cells by name: " + ", ".join(f"{n} x{c}" for n, c in added_other.most_common()))
        lines.append("")
    lines.append(f"Session {session_seconds:.0f} s, report {time.time() - started:.0f} s in all.")

    text_path = arguments.output / f"{name}.txt"
    text_path.write_text("\n".join(lines) + "\n")
    with open(arguments.output / f"{name}.csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["level", "run", "section", "class", "cells", "area_um2", "area_pct", "power_pct", "leakage_pct"])
        for section, rows in (("hold buffers", hold_rows), ("added after synthesis", added_rows)):
            for row in rows:
                writer.writerow([arguments.level, arguments.run, section, row["class"], row["cells"],
                                 f"{row['area_um2']:.3f}", f"{row['area_pct']:.3f}",
                                 *[value if isinstance(value, str) else f"{value:.4f}"
                                   for value in (row["power_pct"], row["leakage_pct"])]])
    with open(arguments.output / f"{name}_hops.csv", "w", newline="") as out:
        writer = csv.writer(out)
        columns = ["launch", "capture", "clock", "launch_ps", "capture_ps", "difference_ps", "hold_relation_ps",
                   "same_leaf", "launch_leaf", "capture_leaf", "distance_um", "hold_buffers", "buffers"]
        writer.writerow(columns)
        for row in hop_rows:
            writer.writerow([f"{row[c]:.2f}" if isinstance(row[c], float) else row[c] for c in columns])
    say(f"wrote {text_path}, {name}.csv and {name}_hops.csv")


if __name__ == "__main__":
    try:
        main()
    except CannotReport as problem:
        say(f"FAILED: {problem}")
        sys.exit(1)
