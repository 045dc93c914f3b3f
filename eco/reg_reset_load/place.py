# ECO placement
#
# New cells go into free sites beside the logic that they join. The tile's M2 is dense, and a
# cell placed under other nets' M2 wires left its pins without access: the first trial's
# router ended with 11 shorts at such pins. Each new cell therefore takes the free place near
# its seed that the fewest foreign M2 and M3 shapes cross.

import bisect
import json
import math
import os
import sys
import time
from collections import defaultdict

import odb
from openroad import Design, Tech

start_time = time.time()
environment = os.environ
results_dir = environment["ECO_RESULTS_DIR"]
patch_dir = environment["ECO_PATCH_DIR"]
prefix = "eco_reg_reset_load_"
search_um = 12.0
bucket_um = 2.0


def progress(message):
    print(f"ECO place: {message} ({time.time() - start_time:.0f} s)", flush=True)


def tcl(command):
    # Stop on a failed command, which evalTclString only prints
    if design.evalTclString(f"catch {{{command}}} eco_message") != "0":
        sys.exit(f"ECO place: {command.split()[0]} failed: {design.evalTclString('set eco_message')}")


# Read the routed tile and apply the netlist edits
tech = Tech()
design = Design(tech)
design.readDb(environment["ECO_START_ODB"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
tcl(f"source {patch_dir}/edits.tcl")
with open(os.path.join(patch_dir, "edits.json")) as file:
    edits = json.load(file)
rerouted = set(edits["nets"]["to_route"])
new_insts = sorted((inst for inst in block.getInsts() if inst.getName().startswith(prefix)),
                   key=lambda inst: int(inst.getName().rsplit("_", 1)[1]))
progress(f"{len(new_insts)} new cells, {len(rerouted)} nets to route")


def centre(box):
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


# Seed each new cell at the mean of the placed cells and ports that it connects to
# A cell that meets only other new cells waits for their seeds, hence the passes.
seeds = {}
for _ in range(4):
    for inst in new_insts:
        if inst.getName() in seeds:
            continue
        points = []
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.isSpecial() or net.getSigType() != "SIGNAL":
                continue
            for other in net.getITerms():
                owner = other.getInst()
                if owner.getName() == inst.getName():
                    continue
                if owner.getName() in seeds:
                    points.append(seeds[owner.getName()])
                elif owner.isPlaced() and not owner.getName().startswith(prefix):
                    points.append(centre(owner.getBBox()))
            for bterm in net.getBTerms():
                points.append(centre(bterm.getBBox()))
        if points:
            seeds[inst.getName()] = (sum(x for x, _ in points) // len(points),
                                     sum(y for _, y in points) // len(points))
if len(seeds) != len(new_insts):
    sys.exit(f"ECO place: only {len(seeds)} of {len(new_insts)} new cells have a seed")

# Index the signal wires that stay, on M2 and M3
bucket = int(bucket_um * dbu)
shapes = defaultdict(list)
for net in block.getNets():
    wire = net.getWire()
    if wire is None or net.isSpecial() or net.getName() in rerouted:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia() or shape.getTechLayer().getName() not in ("M2", "M3"):
                continue
            entry = (shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            for bx in range(shape.xMin() // bucket, shape.xMax() // bucket + 1):
                for by in range(shape.yMin() // bucket, shape.yMax() // bucket + 1):
                    shapes[(bx, by)].append(entry)
progress("indexed the M2 and M3 wires that stay")


def crossings(x1, y1, x2, y2):
    found = set()
    for bx in range(x1 // bucket, x2 // bucket + 1):
        for by in range(y1 // bucket, y2 // bucket + 1):
            for entry in shapes.get((bx, by), ()):
                layer, sx1, sy1, sx2, sy2 = entry
                if sx2 > x1 and sx1 < x2 and sy2 > y1 and sy1 < y2:
                    found.add(entry)
    return sum(3 if layer == "M2" else 1 for layer, *_ in found)


# Mark the sites that start cells hold
# Fill and decap cells give way, every other cell stays where it is.
# Rows are cut around the macros, so a level of the core can hold several rows.
rows = sorted(block.getRows(), key=lambda row: row.getOrigin()[1])
site_width = rows[0].getSite().getWidth()
row_height = rows[0].getSite().getHeight()
bottom = rows[0].getOrigin()[1]
levels = defaultdict(list)
for row in rows:
    levels[(row.getOrigin()[1] - bottom) // row_height].append(row)
level_count = max(levels) + 1
held = defaultdict(list)
fill = []
for inst in block.getInsts():
    if not inst.isPlaced() or inst.getName().startswith(prefix):
        continue
    if inst.getMaster().getType() == "CORE_SPACER":
        fill.append(inst)
        continue
    box = inst.getBBox()
    for level in range(max(0, (box.yMin() - bottom) // row_height),
                       min(level_count, (box.yMax() - 1 - bottom) // row_height + 1)):
        held[level].append((box.xMin(), box.xMax()))
for level in held:
    held[level].sort()


def free(level, x1, x2):
    # Start cells never overlap, so only the last cell that begins left of x2 can reach into the place
    intervals = held[level]
    index = bisect.bisect_left(intervals, (x2,)) - 1
    return index < 0 or intervals[index][1] <= x1


# Take the best free place near each seed
search = int(search_um * dbu)
chosen = {}


def place_cells(cells, seeds):
    for inst in cells:
        seed_x, seed_y = seeds[inst.getName()]
        width = inst.getMaster().getWidth()
        best = None
        seed_level = (seed_y - bottom) // row_height
        reach = search // row_height
        for level in range(max(0, seed_level - reach), min(level_count, seed_level + reach + 1)):
            for row in levels.get(level, []):
                row_x, row_y = row.getOrigin()
                row_box = row.getBBox()
                first = max(row_box.xMin(), seed_x - search)
                first = row_x + math.ceil((first - row_x) / site_width) * site_width
                for x in range(first, min(row_box.xMax() - width, seed_x + search) + 1, site_width):
                    if not free(level, x, x + width):
                        continue
                    distance = (abs(x + width // 2 - seed_x) + abs(row_y + row_height // 2 - seed_y)) / dbu
                    cost = crossings(x, row_y, x + width, row_y + row_height) + distance
                    if best is None or cost < best[0]:
                        best = (cost, x, row, level, distance)
        if best is None:
            sys.exit(f"ECO place: no free place for {inst.getName()} within {search_um} um of its seed")
        cost, x, row, level, distance = best
        inst.setOrient(row.getOrient())
        inst.setLocation(x, row.getOrigin()[1])
        inst.setPlacementStatus("PLACED")
        bisect.insort(held[level], (x, x + width))
        chosen[inst.getName()] = (x, row.getOrigin()[1])
        print(f"ECO place: {inst.getName()} {inst.getMaster().getName()} at ({x / dbu:.3f}, "
              f"{row.getOrigin()[1] / dbu:.3f}), {distance:.2f} um from its seed, {int(cost - distance)} crossing "
              f"wire weight", flush=True)


place_cells(new_insts, seeds)
placed = list(new_insts)

# Repair slew, capacitance and setup on the patch's nets alone
# Every start cell and every net outside the patch is dont_touch, so only the new cells
# and the nets whose pins the patch changed can be resized or buffered.
patch_nets = set(rerouted)
for inst in new_insts:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            patch_nets.add(iterm.getNet().getName())
before = {inst.getName() for inst in block.getInsts()}
corners = environment["CORNERS"].split()
commands = [f"define_corners {' '.join(corners)}"]
for corner in corners:
    commands += [f"read_liberty -corner {corner} {path}" for path in environment[f"{corner.upper()}_LIB_FILES"].split()]
commands += [f"read_sdc {environment['ECO_START_SDC']}", f"source {environment['LAYER_PARASITICS_FILE']}",
             "estimate_parasitics -placement"]
for command in commands:
    tcl(command)
for inst in block.getInsts():
    if inst.getName() not in chosen and inst.getMaster().getType() != "CORE_SPACER":
        inst.setDoNotTouch(True)
for net in block.getNets():
    if net.getName() not in patch_nets and not net.isSpecial():
        net.setDoNotTouch(True)
progress(f"repairing {len(patch_nets)} patch nets with everything else dont_touch")
tcl("repair_design -slew_margin 20 -cap_margin 20")
tcl("repair_timing -setup -setup_margin 0.02 -skip_pin_swap -skip_gate_cloning -max_passes 20")
added = [inst for inst in block.getInsts() if inst.getName() not in before]
for inst in block.getInsts():
    inst.setDoNotTouch(False)
for net in block.getNets():
    net.setDoNotTouch(False)
progress(f"repair added {len(added)} cells")

# Place the repair's buffers as the new cells were placed
for inst in added:
    if inst.isPlaced():
        x, y = inst.getLocation()
        width = inst.getMaster().getWidth()
        seeds[inst.getName()] = (x + width // 2, y + row_height // 2)
place_cells(added, seeds)
placed += added
for inst in added:
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            patch_nets.add(iterm.getNet().getName())
route_nets = sorted(name for name in patch_nets if block.findNet(name) is not None)
with open(os.path.join(results_dir, "eco_route_nets.json"), "w") as file:
    json.dump(route_nets, file, indent=0)
progress(f"{len(route_nets)} nets to route")

# Remove the fill under the new cells
removed = 0
for inst in fill:
    box = inst.getBBox()
    for new in placed:
        new_box = new.getBBox()
        if box.xMax() > new_box.xMin() and box.xMin() < new_box.xMax() and \
                box.yMax() > new_box.yMin() and box.yMin() < new_box.yMax():
            odb.dbInst_destroy(inst)
            removed += 1
            break
progress(f"removed {removed} fill cells under the new cells")

# Check legality with every start cell locked, then refill
statuses = {}
for inst in block.getInsts():
    if inst.isPlaced() and inst.getName() not in chosen:
        statuses[inst.getName()] = inst.getPlacementStatus()
        inst.setPlacementStatus("LOCKED")
tcl("detailed_placement")
moved = [inst.getName() for inst in placed if tuple(inst.getLocation()) != chosen[inst.getName()]]
if moved:
    sys.exit(f"ECO place: legalization moved {', '.join(moved)} from its chosen place")
for name, status in statuses.items():
    block.findInst(name).setPlacementStatus(status)
tcl("check_placement -verbose")
tcl(f"filler_placement -prefix eco_fill_ {{{environment['FILL_CELLS']}}}")
tcl("global_connect")

odb.write_db(block.getDb(), os.path.join(results_dir, "eco_placed.odb"))
tcl(f"write_def {results_dir}/eco_placed.def")
progress("placed database written")
