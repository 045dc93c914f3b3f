#!/usr/bin/env python3
# ECO reg_reset_load stage runner

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
ECO = Path(__file__).resolve().parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
BUILD = ROOT / "build" / "eco" / "reg_reset_load"
START = ROOT / "build" / "npu_tile" / "results" / "asap7" / "npu_tile" / "base"
START_REPORTS = ROOT / "build" / "npu_tile" / "reports" / "asap7" / "npu_tile" / "base"
SYNTH_HOME = BUILD / "synth"
FLOW_WORK = BUILD / "flow"
RESULTS = FLOW_WORK / "results" / "asap7" / "npu_tile" / "base"
REPORTS = FLOW_WORK / "reports" / "asap7" / "npu_tile" / "base"
PATCH = BUILD / "patch"
SOURCE = BUILD / "src"

# Release 1.2's flow settings, at its thread count
THREADS = 12
FLOW_SETTINGS = [f"NUM_CORES={THREADS}", "DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"]
PARTITION_RESULTS = ROOT / "build" / "pe_cluster" / "results" / "asap7" / "pe_cluster" / "base"
PARTITION_VIEWS = ROOT / "build" / "pe_cluster" / "views"


def sources(*folders, pattern="*.sv"):
    return sorted(path for folder in folders for path in (ROOT / folder).glob(pattern))


def patched_rtl():
    return sorted((SOURCE / "rtl" / "common").glob("*.sv")) + sorted((SOURCE / "rtl" / "tile").glob("*.sv"))


def flow_make(work_home, stage, *arguments):
    return ["make", "-C", str(FLOW_HOME), "--no-print-directory", f"DESIGN_CONFIG={ROOT}/flow/npu_tile/config.mk",
            f"WORK_HOME={work_home}", f"FLOW_STAGE={stage}", *FLOW_SETTINGS, *arguments]


def eco_script(script, log_name, stage="eco"):
    return flow_make(FLOW_WORK, stage, f"ECO_START_ODB={START}/6_final.odb", f"ECO_START_SDC={START}/6_final.sdc",
                     f"ECO_PATCH_DIR={PATCH}", f"ECO_RESULTS_DIR={RESULTS}", "run", f"RUN_SCRIPT={ECO / script}",
                     f"RUN_LOG_NAME_STEM={log_name}")


def make_source():
    # Copy the release's RTL and testbench, then apply both patches to the copy
    staging = BUILD / "src.new"
    shutil.rmtree(staging, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", staging / "rtl")
    shutil.copytree(ROOT / "tb", staging / "tb")
    for patch in ("rtl.patch", "test.patch"):
        print(f"eco: applying {patch}", flush=True)
        subprocess.run(["patch", "-p1", "--no-backup-if-mismatch", "--forward", "-s", "-d", str(staging),
                        "-i", str(ECO / patch)], check=True)
    shutil.rmtree(SOURCE, ignore_errors=True)
    staging.rename(SOURCE)


def route_once():
    # Route, splice and check the rules around the routed nets
    for script, log_name in (("route.py", "eco_route"), ("splice.py", "eco_splice"), ("check_drc.tcl", "eco_check")):
        if subprocess.run(eco_script(script, log_name)).returncode != 0:
            sys.exit(f"eco: {script} failed")
    # List the markers next to the routed nets, which sign-off's routing check judges
    # The router's closing patches (min-area metal) are not held to corner spacing against
    # special wires, so some corners next to held wires can break the rule.
    routed = set((RESULTS / "eco_routed_nets.txt").read_text().split())
    markers = drc_markers(RESULTS / "eco_drc.rpt", routed)
    print(f"eco: {len(markers)} rule markers of check_drc next to routed nets", flush=True)
    for marker in markers:
        print(f"eco:   {marker['text']}", flush=True)
    (RESULTS / "eco_markers.txt").write_text("".join(f"{marker['text']}\n" for marker in markers))


def drc_markers(report, routed):
    # Markers of check_drc that touch a routed net
    markers = []
    bbox = re.compile(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)")
    for entry in report.read_text().split("violation type:")[1:]:
        lines = entry.strip().splitlines()
        sources = [word[4:] for line in lines if line.strip().startswith("srcs:")
                   for word in line.split()[1:] if word.startswith("net:")]
        if not any(name in routed for name in sources):
            continue
        found = bbox.search(entry)
        if not found:
            sys.exit(f"eco: a marker of {report} has no box: {entry.strip()[:200]}")
        x1, y1 = (float(value) for value in found.groups()[:2])
        layer = found.group(5)
        markers.append({"text": f"{lines[0].strip()} on {layer} at ({x1:.3f}, {y1:.3f}): {' '.join(sources)}"})
    return markers


def copy_chains():
    # No flop is added or removed, so the scan chains are the start's
    REPORTS.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(START_REPORTS / "scan_chains.txt", REPORTS / "scan_chains.txt")


STAGES = {
    "src": {
        "inputs": lambda: sources("rtl/common", "rtl/cluster", "rtl/tile", "tb") + [ECO / "rtl.patch",
                                                                                     ECO / "test.patch"],
        "action": make_source,
        "outputs": [SOURCE / "rtl" / "tile" / "axil_regs.sv", SOURCE / "tb" / "npu_tile_tb.sv"],
    },
    "synth": {
        "after": "src",
        "inputs": lambda: patched_rtl() + [ROOT / "flow" / "common.mk", ROOT / "flow" / "npu_tile" / "config.mk",
                                           ROOT / "constraints" / "npu_tile.sdc",
                                           PARTITION_RESULTS / "pe_cluster.lef",
                                           PARTITION_RESULTS / "pe_cluster_slow.lib"],
        "commands": lambda: [flow_make(SYNTH_HOME, "synth",
                                       "VERILOG_FILES=" + " ".join(str(path) for path in patched_rtl()),
                                       "do-yosys-canonicalize", "do-yosys")],
        "outputs": [SYNTH_HOME / "results" / "asap7" / "npu_tile" / "base" / "1_2_yosys.v"],
    },
    "derive": {
        "after": "synth",
        "inputs": lambda: [ECO / "derive_patch.py", START / "6_final.v",
                           SYNTH_HOME / "results" / "asap7" / "npu_tile" / "base" / "1_2_yosys.v"],
        "commands": lambda: [[sys.executable, str(ECO / "derive_patch.py"),
                              "--old", str(START / "6_final.v"),
                              "--new", str(SYNTH_HOME / "results" / "asap7" / "npu_tile" / "base" / "1_2_yosys.v"),
                              "--out", str(PATCH)]],
        "outputs": [PATCH / "edits.tcl", PATCH / "edits.json"],
    },
    "place": {
        "after": "derive",
        "inputs": lambda: [ECO / "place.py", START / "6_final.odb", START / "6_final.sdc", PATCH / "edits.tcl",
                           PATCH / "edits.json"],
        "commands": lambda: [eco_script("place.py", "eco_place")],
        "outputs": [RESULTS / "eco_placed.odb", RESULTS / "eco_placed.def", RESULTS / "eco_route_nets.json"],
    },
    "route": {
        "after": "place",
        "inputs": lambda: [ECO / "route.py", ECO / "splice.py", ECO / "check_drc.tcl", RESULTS / "eco_placed.def",
                           RESULTS / "eco_placed.odb", RESULTS / "eco_route_nets.json", START / "6_final.sdc"],
        "action": route_once,
        "outputs": [RESULTS / "6_1_fill.odb", RESULTS / "6_1_fill.sdc", RESULTS / "eco_markers.txt"],
    },
    "finish": {
        "after": "route",
        "inputs": lambda: [RESULTS / "6_1_fill.odb", RESULTS / "6_1_fill.sdc", START_REPORTS / "scan_chains.txt",
                           PARTITION_VIEWS / "pe_cluster.gds", ROOT / "flow" / "lib" / "final_post.tcl"],
        "commands": lambda: [flow_make(FLOW_WORK, "finish", "-j1", target)
                             for target in ("do-6_final.sdc", "do-6_report", "do-gds")],
        "action_after": copy_chains,
        "outputs": [RESULTS / "6_final.odb", RESULTS / "6_final.gds", RESULTS / "6_final.v",
                    RESULTS / "6_final.spef", REPORTS / "scan_chains.txt"],
    },
    "views": {
        "after": "finish",
        "inputs": lambda: [ROOT / "flow" / "views.tcl", RESULTS / "6_final.odb", RESULTS / "6_final.spef",
                           ROOT / "constraints" / "func.sdc", ROOT / "constraints" / "shift.sdc",
                           ROOT / "constraints" / "npu_tile.sdc", ROOT / "constraints" / "npu_tile_shift.sdc"],
        "commands": lambda: [flow_make(FLOW_WORK, "views", session, "run", f"RUN_SCRIPT={ROOT}/flow/views.tcl",
                                       f"RUN_LOG_NAME_STEM=views_{session.partition('=')[2]}")
                             for session in ("VIEW_CORNER=slow", "VIEW_CORNER=typical", "VIEW_CORNER=fast",
                                             "VIEW_MODE=func", "VIEW_MODE=shift")],
        "outputs": [FLOW_WORK / "views" / name for name in
                    ("npu_tile.gds", "npu_tile.lef", "npu_tile.v", "npu_tile_slow.lib", "npu_tile_fast.lib",
                     "npu_tile_typical.lib", "npu_tile_func.sdc", "npu_tile_shift.sdc")],
    },
}


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def tool_versions():
    versions = []
    for tool, flag in (("openroad", "-version"), ("yosys", "-V")):
        versions.append(subprocess.run([tool, flag], capture_output=True, text=True).stdout.strip())
    return versions


def run_stage(name, force=False):
    stage = STAGES[name]
    upstream = run_stage(stage["after"]) if "after" in stage else ""

    # Hash the inputs' content, the commands and the tools
    missing = [str(path) for path in stage["inputs"]() if not path.exists()]
    if missing:
        sys.exit(f"eco: stage {name} lacks {', '.join(missing)}")
    inputs = {str(path.relative_to(ROOT) if path.is_relative_to(ROOT) else path): digest(path)
              for path in stage["inputs"]()}
    inputs["commands"] = json.dumps(stage["commands"]() if "commands" in stage else [])
    inputs["tools"] = json.dumps(tool_versions())
    inputs["upstream"] = upstream
    stage_digest = hashlib.sha256(json.dumps(inputs, sort_keys=True).encode()).hexdigest()

    # Skip the stage when its inputs and outputs are as they were
    stamp = BUILD / "stamps" / f"{name}.json"
    old = json.loads(stamp.read_text()) if stamp.exists() else None
    if not force and old and old["hash"] == stage_digest and all(path.exists() for path in stage["outputs"]):
        print(f"eco: stage {name} is up to date", flush=True)
        return stage_digest
    print(f"eco: stage {name} runs", flush=True)

    # Run the stage and keep the stamp only on success
    stamp.unlink(missing_ok=True)
    if "action" in stage:
        stage["action"]()
    for command in stage.get("commands", lambda: [])():
        if subprocess.run(command).returncode != 0:
            sys.exit(f"eco: stage {name} failed in {' '.join(command[-3:])}")
    if "action_after" in stage:
        stage["action_after"]()
    missing = [str(path) for path in stage["outputs"] if not path.exists()]
    if missing:
        sys.exit(f"eco: stage {name} wrote no {', '.join(missing)}")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(json.dumps({"hash": stage_digest, "inputs": inputs}, indent=1, sort_keys=True))
    print(f"eco: stage {name} done", flush=True)
    return stage_digest


def main():
    parser = argparse.ArgumentParser(description="Run a stage of ECO reg_reset_load when its inputs changed")
    parser.add_argument("stage", choices=list(STAGES))
    parser.add_argument("--force", action="store_true", help="redo the stage whatever its stamp says")
    args = parser.parse_args()
    run_stage(args.stage, args.force)


if __name__ == "__main__":
    main()
