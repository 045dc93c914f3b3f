#!/usr/bin/env python3
# Flat timing across the tile

import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SESSION = Path(__file__).resolve().parent / "flat_timing.tcl"
PARTITION = "pe_cluster"
TOP = "npu_tile"

# Sign-off corner name and flow library list of each corner
CORNERS = {"slow": ("SS", "WC_NLDM_LIB_FILES"), "fast": ("FF", "BC_NLDM_LIB_FILES")}
RESULTS = ["setup_wns", "setup_tns", "setup_failing", "hold_wns", "hold_ths", "hold_failing"]


class CannotRun(Exception):
    pass


def say(text):
    print(f"flat_timing: {text}", flush=True)


def flow_settings(level, names):
    config = ROOT / "flow" / level / "config.mk"
    if not config.is_file():
        raise CannotRun(f"no flow configuration {config}")
    command = ["make", "-C", str(FLOW_HOME), "--no-print-directory", f"DESIGN_CONFIG={config}",
               f"WORK_HOME={ROOT}/build/{level}", *[f"print-{name}" for name in names]]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise CannotRun(f"cannot read the flow settings of {level}: {result.stderr.strip()[-300:]}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(": ")
        values[name] = value.split()
    missing = [name for name in names if not values.get(name)]
    if missing:
        raise CannotRun(f"the flow settings of {level} give no {', '.join(missing)}")
    return values


def corner_libraries(corner, work):
    _, list_name = CORNERS[corner]
    settings = flow_settings(PARTITION, [list_name, "SRAM_MACROS", "LIB_DIR"])
    libs = [Path(lib) for lib in settings[list_name]]
    libs += [Path(settings["LIB_DIR"][0]) / f"{macro}.lib" for macro in settings["SRAM_MACROS"]]
    missing = [str(lib) for lib in libs if not lib.is_file()]
    if missing:
        raise CannotRun(f"missing Liberty {', '.join(missing)}")
    return [mend_clock_gates(lib, work) for lib in libs]


def mend_clock_gates(lib, work):
    # Drop the condition on the clock gates' falling arc in a run-time copy. With a gate held
    # open by case analysis, OpenSTA would otherwise disable the default arc and pass no rising edge.
    if "_SEQ_" not in lib.name:
        return lib
    text = lib.read_text(errors="replace")
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return lib
    copy = work / "liberty" / lib.name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text)
    return copy


def modes_of(level):
    config = ROOT / "signoff" / f"{level}.toml"
    if not config.is_file():
        raise CannotRun(f"no sign-off configuration {config}")
    modes = {}
    for mode in tomllib.loads(config.read_text()).get("mode", []):
        modes[mode["name"]] = [ROOT / sdc for sdc in mode["sdc"]]
    if not modes:
        raise CannotRun(f"{config} lists no [[mode]]")
    return modes


def require_file(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def check_netlist(path, module):
    require_file(path, "netlist")
    with open(path, errors="replace") as stream:
        if not any(re.match(rf"\s*module\s+{module}\s*\(", line) for line in stream):
            raise CannotRun(f"netlist {path} defines no module {module}")
    return path


def check_spef(path, design):
    require_file(path, "parasitics")
    with open(path, errors="replace") as stream:
        head = stream.read(4096)
    if not head.startswith("*SPEF"):
        raise CannotRun(f"{path} is not a SPEF file")
    named = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
    if not named or named.group(1) != design:
        raise CannotRun(f"{path} holds the parasitics of {named.group(1) if named else 'no design'}, not {design}")
    return path


def partition_copies(top_netlist):
    with open(top_netlist, errors="replace") as stream:
        copies = [match.group(1) for line in stream
                  if (match := re.match(rf"\s*{PARTITION}\s+(\S+)\s*\(", line))]
    if not copies:
        raise CannotRun(f"{top_netlist} places no {PARTITION}")
    return copies


def tcl_list(items):
    return "[list " + " ".join("{" + str(item) + "}" for item in items) + "]"


def build_session(args, mode, sdcs, corner, libs, work):
    sign_off_corner = CORNERS[corner][0]
    partition_netlist = check_netlist(args.partition_netlist or args.partition_out / "layout" / "final.v", PARTITION)
    partition_spef = Path(str(args.partition_spef or args.partition_out / "parasitics" / "{corner}.spef")
                          .replace("{corner}", sign_off_corner))
    check_spef(partition_spef, PARTITION)
    if args.level == PARTITION:
        netlists = [partition_netlist]
        spefs = [partition_spef, ""]
    else:
        top_netlist = check_netlist(args.top_netlist or args.top_out / "layout" / "final.v", TOP)
        top_spef = Path(str(args.top_spef or args.top_out / "parasitics" / "{corner}.spef")
                        .replace("{corner}", sign_off_corner))
        netlists = [partition_netlist, top_netlist]
        spefs = [check_spef(top_spef, TOP), ""]
        for copy in partition_copies(top_netlist):
            spefs += [partition_spef, copy]
    for sdc in sdcs:
        require_file(sdc, "constraints")

    stem = work / f"{mode}_{corner}"
    lines = [
        f"set flat_libs {tcl_list(libs)}",
        f"set flat_netlists {tcl_list(netlists)}",
        f"set flat_top {args.level}",
        f"set flat_spefs {tcl_list(spefs)}",
        f"set flat_sdcs {tcl_list(sdcs)}",
        f"set flat_root {{{ROOT}}}",
        f"set flat_paths {args.paths}",
        f"set flat_report {{{stem}}}",
        f"source {{{SESSION}}}",
    ]
    script = stem.with_suffix(".tcl")
    script.write_text("\n".join(lines) + "\n")
    inputs = {"libs": [str(lib) for lib in libs], "netlists": [str(netlist) for netlist in netlists],
              "spefs": [f"{path or args.level}: {spef}" for spef, path in zip(spefs[0::2], spefs[1::2])],
              "sdcs": [str(sdc) for sdc in sdcs]}
    return script, inputs


def count_unconstrained(path):
    if not path.exists():
        raise CannotRun(f"check_setup wrote no {path}")
    text = path.read_text()
    stated = re.findall(r"There (?:is|are) (\d+) unconstrained endpoints?", text)
    if not stated:
        if "unconstrained" in text:
            raise CannotRun(f"cannot read the unconstrained count in {path}")
        return 0
    return int(stated[0])


def count_unannotated(path):
    text = require_file(path, "annotation report").read_text()
    found = {}
    for kind, pattern in (("unannotated", r"Found (\d+) unannotated drivers"),
                          ("partial", r"Found (\d+) partially unannotated drivers")):
        match = re.search(pattern, text)
        if not match:
            raise CannotRun(f"cannot read the {kind} driver count in {path}")
        found[kind] = int(match.group(1))
    return found


def run_session(args, mode, sdcs, corner, libs, work):
    name = f"{mode}/{corner}"
    script, inputs = build_session(args, mode, sdcs, corner, libs, work)
    log = script.with_suffix(".log")
    say(f"{name}: starting sta, log {log}")
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_splash", "-no_init", "-threads", "1", "-exit", str(script)],
                                    cwd=work, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{name}: sta timed out after {args.timeout} s, see {log}") from None
    except FileNotFoundError:
        raise CannotRun("sta is not on PATH") from None
    seconds = time.monotonic() - start

    # Read the tagged lines
    values, errors, ended, unmatched, unlinked = {}, [], False, 0, []
    for line in log.read_text(errors="replace").splitlines():
        if re.match(r"Warning \d+: .*\.spef line \d+, .* not found", line):
            unmatched += 1
        if re.match(r"Warning \d+: .*\.v line \d+, module .* not found", line):
            unlinked.append(line.split(": ", 1)[1])
        if not line.startswith("FLAT "):
            continue
        _, key, *rest = line.split(" ", 2)
        if key == "error":
            errors.append(rest[0] if rest else "")
        elif key == "end":
            ended = True
        elif key in RESULTS:
            values[key] = rest[0] if rest else ""
    if errors:
        cause = f": {unlinked[0]}" if unlinked else ""
        raise CannotRun(f"{name}: {errors[0]}{cause} (see {log})")
    if result.returncode != 0 or not ended:
        raise CannotRun(f"{name}: sta stopped with code {result.returncode} before the end of the script, see {log}")
    if unmatched:
        raise CannotRun(f"{name}: {unmatched} names in the parasitics are not in the netlists, see {log}")
    figures = {}
    for key in RESULTS:
        try:
            number = float(values[key])
        except (KeyError, ValueError):
            raise CannotRun(f"{name}: cannot read {key} in {log}") from None
        if key.endswith("failing"):
            figures[key] = int(number)
            continue
        # An unset slack reads as about 1e30 s
        if not math.isfinite(number) or abs(number) > 1e-3:
            raise CannotRun(f"{name}: {key} is {values[key]}, so no path of that kind was timed")
        figures[key] = number * 1e9

    stem = script.with_suffix("")
    figures["unconstrained"] = count_unconstrained(stem.with_suffix(".unconstrained"))
    figures.update({f"{kind}_drivers": count for kind, count in count_unannotated(stem.with_suffix(".annotation")).items()})
    write_report(args, name, stem, inputs, figures, seconds)
    say(f"{name}: done in {seconds:.0f} s, report {args.out / (stem.name + '.rpt')}")
    return figures


def write_report(args, name, stem, inputs, figures, seconds):
    lines = [f"Flat timing of {args.level}, mode {name.split('/')[0]}, corner {name.split('/')[1]}", ""]
    for kind, items in inputs.items():
        lines += [f"{kind}:"] + [f"  {item}" for item in items]
    lines += ["", f"run time {seconds:.0f} s", "",
              f"setup WNS        {figures['setup_wns']:9.3f} ns",
              f"setup TNS        {figures['setup_tns']:9.3f} ns",
              f"setup failing    {figures['setup_failing']:9d} endpoints",
              f"hold WNS         {figures['hold_wns']:9.3f} ns",
              f"hold THS         {figures['hold_ths']:9.3f} ns",
              f"hold failing     {figures['hold_failing']:9d} endpoints",
              f"unconstrained    {figures['unconstrained']:9d} endpoints",
              f"unannotated      {figures['unannotated_drivers']:9d} drivers",
              f"partly annotated {figures['partial_drivers']:9d} drivers", ""]
    for part, title in ((".annotation", "Parasitic annotation"), (".unconstrained", "Unconstrained endpoints"),
                        (".setup", "Worst setup paths"), (".hold", "Worst hold paths")):
        path = stem.with_suffix(part)
        lines += [title, "-" * len(title), path.read_text() if path.exists() else "(no output)", ""]
    (args.out / f"{stem.name}.rpt").write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Time the tile flat, with every partition copy and its parasitics")
    parser.add_argument("--level", choices=[TOP, PARTITION], default=TOP,
                        help=f"{TOP} times both levels flat, {PARTITION} the partition alone")
    parser.add_argument("--partition-out", type=Path, default=ROOT / "build" / "signoff" / PARTITION,
                        help="sign-off folder of the partition")
    parser.add_argument("--top-out", type=Path, default=ROOT / "build" / "signoff" / TOP,
                        help="sign-off folder of the top")
    parser.add_argument("--partition-netlist", type=Path, help="partition netlist (default: layout/final.v)")
    parser.add_argument("--top-netlist", type=Path, help="top netlist (default: layout/final.v)")
    parser.add_argument("--partition-spef", help="partition parasitics, {corner} for SS or FF "
                                                 "(default: parasitics/{corner}.spef)")
    parser.add_argument("--top-spef", help="top parasitics, {corner} for SS or FF (default: parasitics/{corner}.spef)")
    parser.add_argument("--corners", nargs="+", choices=sorted(CORNERS), default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", help="modes of the sign-off configuration (default: all)")
    parser.add_argument("--paths", type=int, default=5, help="worst paths to report for setup and for hold")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for one session")
    parser.add_argument("--out", type=Path, help="output folder (default: build/flat_timing/LEVEL)")
    args = parser.parse_args()
    args.out = (args.out or ROOT / "build" / "flat_timing" / args.level).resolve()
    for name in ("partition_out", "top_out", "partition_netlist", "top_netlist"):
        if getattr(args, name):
            setattr(args, name, getattr(args, name).resolve())
    for name in ("partition_spef", "top_spef"):
        if getattr(args, name):
            setattr(args, name, str(Path(getattr(args, name)).resolve()))
    work = args.out / "work"
    work.mkdir(parents=True, exist_ok=True)

    # Pick the sessions and their libraries
    try:
        modes = modes_of(args.level)
        chosen = args.modes or list(modes)
        unknown = [mode for mode in chosen if mode not in modes]
        if unknown:
            raise CannotRun(f"no mode {', '.join(unknown)} in signoff/{args.level}.toml")
        libraries = {corner: corner_libraries(corner, work) for corner in args.corners}
    except CannotRun as error:
        say(f"FAIL {error}")
        sys.exit(1)
    sessions = [(mode, corner) for mode in chosen for corner in args.corners]
    say(f"{args.level}: {len(sessions)} sta session(s), {args.jobs} at a time, output in {args.out}")

    # Run them
    results, failures = {}, []
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        running = {pool.submit(run_session, args, mode, modes[mode], corner, libraries[corner], work): (mode, corner)
                   for mode, corner in sessions}
        for future in concurrent.futures.as_completed(running):
            mode, corner = running[future]
            try:
                results[(mode, corner)] = future.result()
            except CannotRun as error:
                failures.append(str(error))
                say(f"{mode}/{corner}: cannot time: {error}")

    # Print the table
    header = (f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>8} "
              f"{'hold WNS':>9} {'hold THS':>9} {'failing':>8} {'unconstrained':>13}")
    say(header)
    for mode, corner in sessions:
        if (mode, corner) not in results:
            say(f"{mode:<6} {corner:<6} {'not timed':>10}")
            continue
        figures = results[(mode, corner)]
        say(f"{mode:<6} {corner:<6} {figures['setup_wns']:10.3f} {figures['setup_tns']:10.3f} "
            f"{figures['setup_failing']:8d} {figures['hold_wns']:9.3f} {figures['hold_ths']:9.3f} "
            f"{figures['hold_failing']:8d} {figures['unconstrained']:13d}")
    summary = {"level": args.level, "sessions": {f"{mode}/{corner}": results.get((mode, corner))
                                                 for mode, corner in sessions}, "errors": failures}
    (args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")

    # Judge
    misses = [f"{mode}/{corner}" for (mode, corner), figures in results.items()
              if figures["setup_wns"] < 0 or figures["hold_wns"] < 0 or figures["unconstrained"] > 0]
    if failures:
        say(f"FAIL {len(failures)} of {len(sessions)} session(s) could not be timed")
        sys.exit(1)
    if misses:
        say(f"FAIL negative slack or unconstrained endpoints in {', '.join(sorted(misses))}")
        sys.exit(1)
    say(f"no negative slack and no unconstrained endpoint in {len(sessions)} session(s)")


if __name__ == "__main__":
    main()
