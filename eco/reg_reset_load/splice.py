# ECO wiring splice

import json
import os
import shutil
import sys

import odb
from openroad import Design, Tech

environment = os.environ
results_dir = environment["ECO_RESULTS_DIR"]

# Read the placed patch and its new wiring
tech = Tech()
design = Design(tech)
design.readDb(os.path.join(results_dir, "eco_placed.odb"))
block = design.getBlock()
technology = block.getDb().getTech()
with open(os.path.join(results_dir, "eco_wiring.json")) as file:
    wiring = json.load(file)

# Rebuild each routed net's wire from its DEF paths
# A '*' repeats the coordinate of the point before, as in DEF.
for name, paths in sorted(wiring.items()):
    net = block.findNet(name)
    if net is None:
        sys.exit(f"ECO splice: no net {name} in the placed database")
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for path in paths:
        layer = technology.findLayer(path["layer"])
        if path["rule"]:
            rule = block.findNonDefaultRule(path["rule"])
            layer_rule = rule.getLayerRule(layer) if rule else None
            if layer_rule is None:
                sys.exit(f"ECO splice: net {name} names rule {path['rule']}, which {path['layer']} lacks")
            encoder.newPath(layer, path["type"], layer_rule)
        else:
            encoder.newPath(layer, path["type"])
        x = y = None
        for item in path["items"]:
            if item[0] == "point":
                x = x if item[1] == "*" else int(item[1])
                y = y if item[2] == "*" else int(item[2])
                if len(item) == 4:
                    encoder.addPoint(x, y, int(item[3]))
                else:
                    encoder.addPoint(x, y)
            elif item[0] == "via":
                via = technology.findVia(item[1])
                if via is not None:
                    encoder.addTechVia(via)
                else:
                    block_via = block.findVia(item[1])
                    if block_via is None:
                        sys.exit(f"ECO splice: net {name} uses via {item[1]}, which the database lacks")
                    encoder.addVia(block_via)
            elif item[0] == "rect":
                encoder.addRect(*item[1:])
    encoder.end()
    print(f"ECO splice: {name} wired with {len(paths)} paths")

# Write the patched database for the final report
odb.write_db(block.getDb(), os.path.join(results_dir, "6_1_fill.odb"))
for name in ("6_1_fill.sdc", "5_route.sdc"):
    shutil.copyfile(environment["ECO_START_SDC"], os.path.join(results_dir, name))
print(f"ECO splice: wrote {os.path.join(results_dir, '6_1_fill.odb')} with {len(wiring)} spliced nets")
