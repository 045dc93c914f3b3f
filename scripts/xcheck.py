#!/usr/bin/env python3
# Four-state check of the tile outputs

import argparse
import queue
import re
import shutil
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xcheck" / "npu_tile_xcheck_tb.sv"
TOP = "npu_tile_xcheck_tb"
RUN_SECONDS = 300
OLDEST_ICARUS = 13

# Icarus 13 rejects variable indices into these modules' packed activation window, so they are
# elaborated by Yosys first and simulated as its word-level Verilog. Their clock gate and SRAM
# stay instances of the RTL modules.
ELABORATED = ("lane_window", "outlier_lane")


def fail(text):
    print("xcheck: FAIL %s" % text, flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Run the four-state check of npu_tile in Icarus Verilog")
    parser.add_argument("--define", action="append", default=[], help="NAME or NAME=VALUE for the compiler")
    parser.add_argument("--model", action="append", default=[], type=Path,
                        help="a file that replaces the model of the same name in sim/")
    parser.add_argument("--out", type=Path, default=ROOT / "build" / "xcheck")
    args = parser.parse_args()
    out_dir = args.out.resolve()
    out_dir.mkdir(parents=True, exist_ok=True)

    # Find the simulator
    compiler = shutil.which("iverilog")
    runner = shutil.which("vvp")
    if not compiler or not runner:
        fail("iverilog or vvp not found on PATH")

    # Icarus 12 compiles the tile but stays at time 0, so refuse it instead of waiting for the timeout.
    banner = subprocess.run([compiler, "-V"], capture_output=True, text=True).stdout.splitlines()
    version = re.search(r"version (\d+)\.(\d+)", banner[0] if banner else "")
    if not version or int(version.group(1)) < OLDEST_ICARUS:
        fail("%s is not Icarus Verilog %d or newer (%s)" % (compiler, OLDEST_ICARUS, banner[0] if banner else "no banner"))
    print("xcheck: %s" % banner[0], flush=True)

    # Collect the sources
    rtl = []
    for group in ("common", "cluster", "tile"):
        rtl += sorted((ROOT / "rtl" / group).glob("*.sv"))
    models = sorted((ROOT / "sim" / "models").glob("*.v")) + sorted((ROOT / "sim" / "cells").glob("*.v"))
    for replacement in args.model:
        if not replacement.is_file():
            fail("model %s does not exist" % replacement)
        matches = [model for model in models if model.name == replacement.name]
        if not matches:
            fail("no model in sim/ is named %s" % replacement.name)
        models[models.index(matches[0])] = replacement.resolve()
        print("xcheck: model %s replaced by %s" % (replacement.name, replacement), flush=True)

    # Elaborate the modules that Icarus cannot read
    yosys = shutil.which("yosys")
    if not yosys:
        fail("yosys not found on PATH")
    common = [ROOT / "rtl" / "common" / name for name in ("clock_gate.sv", "sram_64x28.sv")]
    stubs = [model for model in models if model.stem in ("ICGx1_ASAP7_75t_R", "fakeram7_64x28")]
    for name in ELABORATED:
        source = ROOT / "rtl" / "cluster" / (name + ".sv")
        if source not in rtl:
            fail("%s is not among the RTL sources" % source)
        target = out_dir / (name + ".v")
        script = ("read_slang %s --top %s --blackboxed-module clock_gate --blackboxed-module sram_64x28; "
                  "hierarchy -top %s; proc; opt_clean; bwmuxmap; demuxmap; write_verilog -noattr -selected %s"
                  % (" ".join(str(path) for path in common + stubs + [source]), name, name, target))
        if target.exists():
            target.unlink()
        result = subprocess.run([yosys, "-q", "-l", str(out_dir / (name + "_yosys.log")), "-p", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not target.exists():
            fail("yosys could not elaborate %s, see %s" % (name, out_dir / (name + "_yosys.log")))
        rtl[rtl.index(source)] = target
        print("xcheck: %s elaborated by yosys into %s" % (name, target), flush=True)
    sources = rtl + models + [BENCH]

    # Compile
    image = out_dir / "npu_tile_xcheck.vvp"
    command = [compiler, "-g2012", "-gno-assertions", "-s", TOP, "-o", str(image)]
    command += ["-D" + define for define in args.define]
    command += [str(source) for source in sources]
    print("xcheck: compiling %d files with %s" % (len(sources), Path(compiler).name), flush=True)
    if image.exists():
        image.unlink()
    build = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    messages = (build.stdout + build.stderr).splitlines()
    (out_dir / "build.log").write_text("\n".join(messages) + "\n")

    # Constant selects in always_comb only widen the sensitivity list, which changes no result.
    partial = [line for line in messages if "constant selects in always_* processes" in line]
    others = [line for line in messages if line not in partial]
    if partial:
        print("xcheck: %d notes on constant selects in always_* processes, see %s"
              % (len(partial), out_dir / "build.log"), flush=True)
    for line in others:
        print("xcheck: %s" % line, flush=True)
    if build.returncode != 0 or not image.exists():
        fail("compilation failed, see %s" % (out_dir / "build.log"))

    # Run and echo the progress
    print("xcheck: running %s" % TOP, flush=True)
    started = time.time()
    results = []
    unknowns = []
    log_lines = []
    process = subprocess.Popen([runner, "-n", str(image)], cwd=ROOT, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    lines = queue.Queue()

    # Read the output in a thread, so that a simulator that prints nothing still meets the timeout.
    def read_output():
        for text in process.stdout:
            lines.put(text.rstrip("\n"))
        lines.put(None)

    threading.Thread(target=read_output, daemon=True).start()
    try:
        while True:
            try:
                line = lines.get(timeout=max(0.1, started + RUN_SECONDS - time.time()))
            except queue.Empty:
                process.kill()
                fail("simulation still running after %d s, see %s" % (RUN_SECONDS, out_dir / "run.log"))
            if line is None:
                break
            log_lines.append(line)
            print("  %s" % line, flush=True)
            if line.startswith("XCHECK UNKNOWN"):
                unknowns.append(line)
            elif line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL"):
                results.append(line)
        process.wait()
    finally:
        (out_dir / "run.log").write_text("\n".join(log_lines) + "\n")

    # Decide
    if not results:
        fail("no result line from the simulation (exit code %d), see %s" % (process.returncode,
                                                                           out_dir / "run.log"))
    for line in unknowns:
        print("xcheck: unknown %s" % line[len("XCHECK UNKNOWN "):], flush=True)
    if results[-1].startswith("XCHECK PASS") and not unknowns and process.returncode == 0:
        print("xcheck: PASS %s" % results[-1][len("XCHECK PASS "):], flush=True)
        return 0
    fail(re.sub(r"^XCHECK (PASS|FAIL) ", "", results[-1]))
    return 1


if __name__ == "__main__":
    sys.exit(main())
