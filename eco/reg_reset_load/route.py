# ECO routing in a scratch session
#
# The router rips up and moves neighbouring wires, clock wires too, whatever their wire type.
# Every net outside the patch is therefore made special, with its routed shapes as special
# wires, so that only the patch's nets are routed and the rest stand as obstructions.

import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

start_time = time.time()
environment = os.environ
results_dir = environment["ECO_RESULTS_DIR"]
patch_dir = environment["ECO_PATCH_DIR"]
threads = int(environment.get("NUM_CORES", "4"))


def progress(message):
    print(f"ECO route: {message} ({time.time() - start_time:.0f} s)", flush=True)


def read_def_patches(path):
    """Patch rectangles of every net's regular wiring, which the wire path iterator leaves out"""
    with open(path) as file:
        text = file.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    patch = re.compile(r"(?:NEW|\+ ROUTED|\+ FIXED) (\w+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT "
                       r"\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    patches = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        found = patch.findall(entry)
        if found:
            name = entry.split(None, 1)[0]
            patches[name] = [(layer, int(x) + int(x1), int(y) + int(y1), int(x) + int(x2), int(y) + int(y2))
                             for layer, x, y, x1, y1, x2, y2 in found]
    rects = sum(len(found) for found in patches.values())
    if text.count(" RECT ") - text[:text.index("\nNETS ")].count(" RECT ") != rects:
        sys.exit("ECO route: a patch rectangle of the placed DEF does not parse")
    return patches

def read_def_wiring(path, names):
    """Paths of the regular wiring of the named nets, as DEF gives them"""
    with open(path) as file:
        text = file.read()
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    wiring = {}
    for entry in re.split(r"\n\s*- ", section)[1:]:
        body = entry.split(";")[0]
        tokens = body.replace("(", " ( ").replace(")", " ) ").split()
        name = tokens[0]
        if name not in names:
            continue
        paths = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                wire_type = tokens[index + 1]
                index += 2
                start_path = True
            elif token == "NEW":
                index += 1
                start_path = True
            elif token == "+":
                # Another net attribute ends the wiring
                index += 1
                while index < len(tokens) and tokens[index] not in ("+",):
                    index += 1
                continue
            else:
                index += 1
                continue
            if start_path:
                path_items = {"layer": tokens[index], "type": wire_type, "rule": None, "items": []}
                index += 1
                if tokens[index] == "TAPER":
                    index += 1
                elif tokens[index] == "TAPERRULE":
                    path_items["rule"] = tokens[index + 1]
                    index += 2
                while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        path_items["items"].append(["point"] + values)
                        index = close + 1
                    elif token == "RECT":
                        close = tokens.index(")", index)
                        path_items["items"].append(["rect"] + [int(value) for value in tokens[index + 2:close]])
                        index = close + 1
                    elif token in ("MASK", "STYLE"):
                        sys.exit(f"ECO route: net {name} has {token}, which the splice does not carry")
                    elif token == "VIRTUAL":
                        sys.exit(f"ECO route: net {name} has a virtual wire, which the splice does not carry")
                    else:
                        path_items["items"].append(["via", token])
                        index += 1
                paths.append(path_items)
        wiring[name] = paths
    return wiring


# Read the placed patch
tech = Tech()
tech.readLef(environment["TECH_LEF"])
for lef in environment["SC_LEF"].split() + environment.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.path.join(results_dir, "eco_placed.def"))
block = design.getBlock()
technology = block.getDb().getTech()
progress(f"read {os.path.join(results_dir, 'eco_placed.def')}")

with open(os.path.join(results_dir, "eco_route_nets.json")) as file:
    routed_names = set(json.load(file))

with open(os.path.join(results_dir, "eco_routed_nets.txt"), "w") as file:
    file.write("\n".join(sorted(routed_names)) + "\n")
missing = sorted(name for name in routed_names if block.findNet(name) is None)
if missing:
    sys.exit(f"ECO route: nets of the patch missing from the placed design: {', '.join(missing)}")

# Hold every other net as special wires
placed_def = os.path.join(results_dir, "eco_placed.def")
patches = read_def_patches(placed_def)
held = 0
shapes = 0
for net in block.getNets():
    wire = net.getWire()
    if net.getName() in routed_names:
        if wire is not None:
            odb.dbWire_destroy(wire)
        continue
    if net.isSpecial() or wire is None:
        continue
    special_wire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                box = shape.getBox()
                point = path_shape.point
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(special_wire, via, point.getX(), point.getY(), "NONE")
            else:
                odb.dbSBox_create(special_wire, shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(),
                                  shape.yMax(), "NONE")
            shapes += 1
    for layer_name, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(special_wire, technology.findLayer(layer_name), x1, y1, x2, y2, "NONE")
        shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
progress(f"held {held} nets as {shapes} special shapes, {len(routed_names)} nets to route")

# Route the patch's nets
commands = [
    f"set_thread_count {threads}",
    f"set_routing_layers -signal {environment['MIN_ROUTING_LAYER']}-{environment['MAX_ROUTING_LAYER']}",
    "global_route -verbose",
    f"detailed_route -droute_end_iter 64 -verbose 1 -output_drc {results_dir}/eco_route_drc.rpt",
]
for command in commands:
    progress(command)
    design.evalTclString(command)

# Stop on any routing violation
drc_report = os.path.join(results_dir, "eco_route_drc.rpt")
if os.path.exists(drc_report):
    with open(drc_report) as file:
        violations = sum(1 for line in file if line.startswith("violation type"))
    if violations:
        sys.exit(f"ECO route: the router left {violations} violations, see {drc_report}")
progress("the router left no violations")

# Write the new wiring of each routed net
# The wiring leaves as DEF paths, since the wire decoder's Python interface cannot return points.
routed_def = os.path.join(results_dir, "eco_routed.def")
design.evalTclString(f"write_def {routed_def}")
wiring = read_def_wiring(routed_def, routed_names)
unrouted = sorted(name for name in routed_names if not wiring.get(name))
if unrouted:
    sys.exit(f"ECO route: nets left without wires: {', '.join(unrouted)}")

with open(os.path.join(results_dir, "eco_wiring.json"), "w") as file:
    json.dump(wiring, file, indent=0)

# Bound the new wiring for the rule check
xs = []
ys = []
for paths in wiring.values():
    for path in paths:
        for item in path["items"]:
            if item[0] == "point":
                xs += [int(item[1])] if item[1] != "*" else []
                ys += [int(item[2])] if item[2] != "*" else []
with open(os.path.join(results_dir, "eco_routed_box.txt"), "w") as file:
    file.write(f"{min(xs)} {min(ys)} {max(xs)} {max(ys)}\n")
progress(f"wrote the wiring of {len(wiring)} nets")
