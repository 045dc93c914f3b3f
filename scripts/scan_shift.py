#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import queue
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"
BENCH_TOP = "scan_shift_tb"
OWN_MODELS = [ROOT / "sim" / "cells", ROOT / "sim" / "models"]
LIBERTY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CHECKED_BITS = 256
BUILD_SECONDS = 1800
RUN_SECONDS = 900
THREADS = 4


def say(text):
    print("scan_shift: %s" % text, flush=True)


def fail(text):
    say("FAIL %s" % text)
    sys.exit(1)


def run_logged(command, log, seconds, cwd=None):
    """Run a tool with its output in a log, and fail on a time-out or an error"""
    started = time.time()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd, timeout=seconds)
        except subprocess.TimeoutExpired:
            fail("%s still running after %d s, see %s" % (Path(command[0]).name, seconds, log))
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        for line in tail:
            say("  %s" % line)
        fail("%s stopped with code %d, see %s" % (Path(command[0]).name, result.returncode, log))
    return time.time() - started


def read_chains(path):
    """Read a chain report written by flow/lib/stitch.tcl"""
    if not path.is_file():
        fail("no chain report %s" % path)
    design = None
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            match = re.match(r"# Scan chains of (\S+)", line)
            if match:
                design = match.group(1)
            continue
        fields = line.split()
        entry = dict(zip(fields[0::2], fields[1::2]))
        try:
            if fields[0] != "chain" or len(fields) % 2:
                raise ValueError
            index = int(entry["chain"])
            flops = int(entry["flops"])
            clock = entry["clock"]
            blocks = []
            if entry["blocks"] != "-":
                for item in entry["blocks"].split(","):
                    instance, master, block_chain = item.split(":")
                    blocks.append((instance, master, int(block_chain)))
        except (KeyError, ValueError):
            fail("%s:%d cannot be read: %s" % (path, number, line))
        if index in chains:
            fail("%s:%d repeats chain %d" % (path, number, index))
        if not blocks and entry.get("polarity") != ("inverted" if flops % 2 else "true"):
            fail("%s:%d gives polarity %s to %d flops" % (path, number, entry.get("polarity"), flops))
        chains[index] = {"flops": flops, "clock": clock, "blocks": blocks}
    if design is None:
        fail("%s has no title line naming its design" % path)
    if sorted(chains) != list(range(len(chains))) or not chains:
        fail("%s does not number its chains from 0 without gaps" % path)
    return design, chains


def prepare_netlist(path, work):
    """Take a netlist, or write one from a database with OpenROAD"""
    if not path.is_file():
        fail("no netlist or database %s" % path)
    if path.suffix != ".odb":
        return path
    tool = shutil.which("openroad")
    if not tool:
        fail("openroad not found on PATH, needed to write a netlist from %s" % path)
    netlist = work / (path.stem + ".v")
    script = work / (path.stem + "_netlist.tcl")
    script.write_text("read_db %s\nwrite_verilog %s\n" % (path.resolve(), netlist))
    say("writing the netlist of %s" % path)
    run_logged([tool, "-exit", "-no_init", "-threads", str(THREADS), str(script)],
               work / (path.stem + "_netlist.log"), 600)
    if not netlist.is_file():
        fail("openroad wrote no %s" % netlist)
    return netlist


def scan_netlist(path):
    """Modules defined, cells instantiated, and whether each cell ever has pins"""
    defined = set()
    cells = {}
    widths = {}
    module = None
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*module\s+(\S+?)\s*\(", line)
            if match:
                module = match.group(1)
                defined.add(module)
                continue
            match = re.match(r"\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(scan_in|scan_out)\s*;", line)
            if match:
                widths[(module, match.group(3))] = int(match.group(2) or 0) + 1
                continue
            match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*)", line)
            if match and match.group(1) not in keywords:
                has_pins = not re.match(r"\s*\)\s*;", match.group(3))
                cells[match.group(1)] = cells.get(match.group(1), False) or has_pins
    return defined, cells, widths


def liberty_models(names, work):
    """Build cell models from the kit's Liberty with Yosys, and keep the ones asked for"""
    tool = shutil.which("yosys")
    if not tool:
        fail("yosys not found on PATH, needed to build cell models from Liberty")
    vts = set()
    for name in names:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match:
            vts.add(VT_NAMES[match.group(1)])
    libraries = []
    for vt in sorted(vts):
        found = sorted(LIBERTY_DIR.glob("asap7sc7p5t_*_%s_TT_*.lib*" % vt))
        if not found:
            fail("no %s Liberty in %s" % (vt, LIBERTY_DIR))
        libraries += found
    if not libraries:
        return {}

    # Liberty without a function (clock gates, taps) is skipped here and covered below.
    output = work / "liberty_cells.v"
    commands = "; ".join("read_liberty -ignore_miss_func %s" % library for library in libraries)
    say("building cell models from %d Liberty files" % len(libraries))
    run_logged([tool, "-q", "-p", "%s; write_verilog -noattr %s" % (commands, output)], work / "yosys.log", 600)
    text = output.read_text()
    models = {}
    for match in re.finditer(r"^module (\S+?)\(.*?^endmodule\n", text, re.M | re.S):
        if match.group(1) in names:
            models[match.group(1)] = match.group(0)
    return models


def gather_models(netlists, work):
    """Find a model for every cell that the netlists instantiate"""
    defined = set()
    cells = {}
    for netlist in netlists:
        more_defined, more_cells, _ = scan_netlist(netlist)
        defined |= more_defined
        for name, has_pins in more_cells.items():
            cells[name] = cells.get(name, False) or has_pins
    needed = set(cells) - defined
    files = []
    for folder in OWN_MODELS:
        for path in sorted(folder.glob("*.v")):
            if path.stem in needed:
                files.append(path)
                needed.discard(path.stem)
    models = liberty_models(needed, work)
    needed -= set(models)

    # Cells without pins (taps, fillers) get an empty module
    empty = sorted(name for name in needed if not cells[name])
    needed -= set(empty)
    if needed:
        fail("no model for %s" % ", ".join(sorted(needed)))
    library = work / "cells.v"
    with open(library, "w") as output:
        output.write("// Cell models for the scan shift simulation\n\n")
        for name in sorted(models):
            output.write(models[name] + "\n")
        for name in empty:
            output.write("module %s ();\nendmodule\n\n" % name)
    say("%d cell models from Liberty, %d own models, %d empty physical cells"
        % (len(models), len(files), len(empty)))
    return files + [library]


def simulate(args, design, chains, lengths, sources, blocks, work):
    """Build the bench with Verilator and collect the sampled bits"""
    tool = shutil.which("verilator")
    if not tool:
        fail("verilator not found on PATH")
    if not BENCH.is_file():
        fail("no bench %s" % BENCH)
    clocks = sorted({chain["clock"] for chain in chains.values()})
    binding = ",".join(".%s(clock)" % clock for clock in clocks)
    objects = work / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = [tool, "--binary", "--timing", "-j", str(THREADS), "--top-module", BENCH_TOP,
               "--Mdir", str(objects), "-o", BENCH_TOP, "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-COMBDLY", "-Wno-LATCH",
               "-Wno-PINMISSING", "-Wno-ZERODLY",
               "+define+DUT=%s" % design, "+define+CHAINS=%d" % len(chains),
               "+define+CLOCKS=%s" % binding]

    # Build each block once for all its copies
    config = work / "blocks.vlt"
    config.write_text("`verilator_config\n" + "".join('no_inline -module "%s"\n' % name for name in blocks))
    command += [str(config)] + [str(path) for path in sources] + [str(BENCH)]
    say("building the bench with Verilator, clocks %s" % ", ".join(clocks))
    seconds = run_logged(command, work / "verilator.log", BUILD_SECONDS)
    image = objects / BENCH_TOP
    if not image.is_file():
        fail("Verilator built no %s" % image)
    say("bench built in %.0f s" % seconds)

    # Run and collect the sampled bits
    cycles = max(lengths.values()) + CHECKED_BITS
    command = [str(image), "+cycles=%d" % cycles, "+seed=%d" % args.seed, "+half_period_ns=%g" % (args.period_ns / 2)]
    say("shifting %d cycles at %g ns, seed %d" % (cycles, args.period_ns, args.seed))
    started = time.time()
    process = subprocess.Popen(command, cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    lines = queue.Queue()

    # Read in a thread, so that a bench that prints nothing still meets the time limit
    def read_output():
        for text in process.stdout:
            lines.put(text.rstrip("\n"))
        lines.put(None)

    threading.Thread(target=read_output, daemon=True).start()
    inputs = []
    outputs = []
    done = False
    with open(work / "run.log", "w") as log:
        while True:
            try:
                line = lines.get(timeout=max(0.1, started + RUN_SECONDS - time.time()))
            except queue.Empty:
                process.kill()
                fail("simulation still running after %d s, see %s" % (RUN_SECONDS, work / "run.log"))
            if line is None:
                break
            log.write(line + "\n")
            match = re.match(r"SHIFT (\d+) ([01]+) ([01xzXZ]+)$", line)
            if match:
                if int(match.group(1)) != len(inputs) or len(match.group(2)) != len(chains):
                    fail("sample line out of order: %s" % line)
                inputs.append(match.group(2)[::-1])
                outputs.append(match.group(3)[::-1])
                if len(inputs) % 2000 == 0:
                    say("cycle %d of %d" % (len(inputs), cycles))
            elif line == "SHIFT DONE":
                done = True
            elif line.startswith("SHIFT START"):
                say(line.lower().replace("shift start", "bench started with"))
            else:
                say("  %s" % line)
    process.wait()
    if not done or process.returncode != 0 or len(inputs) != cycles:
        fail("simulation ended early after %d of %d cycles (exit code %d), see %s"
             % (len(inputs), cycles, process.returncode, work / "run.log"))
    say("simulation took %.0f s" % (time.time() - started))
    return inputs, outputs


def check_chain(index, length, inputs, outputs):
    """Compare scan_out with scan_in delayed by the chain length, inverted when the length is odd"""
    flip = str.maketrans("01", "10")
    sent = "".join(sample[index] for sample in inputs)
    seen = "".join(sample[index] for sample in outputs)
    expected = sent.translate(flip) if length % 2 else sent

    # The bit sent in cycle c leaves after the edge of cycle c + length - 1
    checked = len(seen) - (length - 1)
    wrong = [cycle for cycle in range(length - 1, len(seen)) if seen[cycle] != expected[cycle - length + 1]]
    if not wrong:
        return True, "%d bits checked" % checked
    found = "no delay up to %d cycles matches" % (len(seen) - CHECKED_BITS)
    for delay in range(1, len(seen) - CHECKED_BITS + 1):
        for name, pattern in (("true", sent), ("inverted", sent.translate(flip))):
            if seen[delay - 1:] == pattern[:len(seen) - delay + 1]:
                found = "scan_out matches scan_in %s after %d cycles" % (name, delay)
                break
        else:
            continue
        break
    return False, "%d of %d bits wrong, first in cycle %d; %s" % (len(wrong), checked, wrong[0], found)


def main():
    parser = argparse.ArgumentParser(description="Shift random bits through every scan chain of a netlist")
    parser.add_argument("--netlist", type=Path, required=True, help="the level's netlist (.v) or database (.odb)")
    parser.add_argument("--chains", type=Path, required=True, help="the level's scan_chains.txt")
    parser.add_argument("--block", nargs=2, action="append", default=[], metavar=("NETLIST", "CHAINS"),
                        help="netlist or database and chain report of a hardened block")
    parser.add_argument("--work", type=Path, help="folder for the build and logs")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--period-ns", type=float, default=10.0)
    args = parser.parse_args()

    # Read the chain reports
    design, chains = read_chains(args.chains)
    work = (args.work or ROOT / "build" / "scan_shift" / design).resolve()
    work.mkdir(parents=True, exist_ok=True)
    say("%s, %d chains from %s" % (design, len(chains), args.chains))
    block_chains = {}
    block_netlists = []
    for netlist, report in args.block:
        block_design, found = read_chains(Path(report))
        block_chains[block_design] = found
        block_netlists.append(Path(netlist))
        say("block %s, %d chains from %s" % (block_design, len(found), report))

    # Add up each chain's length
    lengths = {}
    for index, chain in chains.items():
        length = chain["flops"]
        for instance, master, block_chain in chain["blocks"]:
            if master not in block_chains or block_chain not in block_chains[master]:
                fail("chain %d passes %s, but no chain report of %s chain %d was given"
                     % (index, instance, master, block_chain))
            inner = block_chains[master][block_chain]
            if inner["blocks"]:
                fail("%s chain %d passes blocks of its own, which this script does not follow" % (master, block_chain))
            if inner["clock"] != chain["clock"]:
                say("chain %d is on %s at %s and on %s inside %s" % (index, chain["clock"], design, inner["clock"], instance))
            length += inner["flops"]
        lengths[index] = length
        say("chain %d on %s: %d flops%s" % (index, chain["clock"], length,
                                            " through %d blocks" % len(chain["blocks"]) if chain["blocks"] else ""))

    # Collect the netlists and the models
    netlists = [prepare_netlist(args.netlist, work)] + [prepare_netlist(path, work) for path in block_netlists]
    defined, _, widths = scan_netlist(netlists[0])
    if design not in defined:
        fail("%s defines no module %s" % (netlists[0], design))
    for port in ("scan_in", "scan_out"):
        if widths.get((design, port)) != len(chains):
            fail("%s has %s of width %s, the report has %d chains" % (design, port, widths.get((design, port)), len(chains)))
    for master in block_chains:
        if not any(master in scan_netlist(path)[0] for path in netlists[1:]):
            fail("no block netlist defines %s" % master)
    sources = netlists + gather_models(netlists, work)

    # Simulate and check every chain
    inputs, outputs = simulate(args, design, chains, lengths, sources, sorted(block_chains), work)
    failures = 0
    for index in sorted(chains):
        passed, detail = check_chain(index, lengths[index], inputs, outputs)
        polarity = "inverted" if lengths[index] % 2 else "true"
        say("chain %d, %d flops on %s, %s: %s, %s" % (index, lengths[index], chains[index]["clock"], polarity,
                                                      "PASS" if passed else "FAIL", detail))
        failures += not passed
    if failures:
        fail("%s, %d of %d chains" % (design, failures, len(chains)))
    say("PASS %s, %d chains" % (design, len(chains)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
