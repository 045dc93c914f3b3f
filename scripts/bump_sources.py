#!/usr/bin/env python3
# Bump feed points for sign-off

# Run as: openroad -python -exit scripts/bump_sources.py DATABASE.odb
# It prints the [power] sources of the tile: one point on each M9 strap under each bump pad.

import sys

import odb

BUMP_PITCH = 50.0
FIRST_BUMP = 25.0
PAD = 16.0
COLUMN_NETS = ["VDD", "VSS"]


def straps(block, net_name):
    units = block.getDbUnitsPerMicron()
    found = []
    for special in block.findNet(net_name).getSWires():
        for wire in special.getWires():
            if wire.isVia() or wire.getTechLayer().getName() != "M9":
                continue
            found.append(((wire.xMin() + wire.xMax()) / 2 / units, wire.yMin() / units, wire.yMax() / units))
    return sorted(set(found))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python -exit scripts/bump_sources.py DATABASE.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / units
    height = die.yMax() / units

    print("[power]")
    print('mode = "func"')
    for index, net in enumerate(COLUMN_NETS):
        lines = straps(block, net)
        if not lines:
            sys.exit(f"bump_sources: no M9 straps on {net}")
        points = []
        bumps = 0

        # Walk the bump columns of the rail
        x = FIRST_BUMP + index * BUMP_PITCH
        while x < width:
            y = FIRST_BUMP
            while y < height:
                bumps += 1
                under = [line for line in lines if abs(line[0] - x) <= PAD / 2]
                if not under:
                    sys.exit(f"bump_sources: no {net} strap under the bump at ({x}, {y})")
                for strap_x, low, high in under:
                    points.append((strap_x, min(max(y, low), high)))
                y += BUMP_PITCH
            x += len(COLUMN_NETS) * BUMP_PITCH
        print(f"# {net}: {bumps} bumps, {len(points)} feed points", file=sys.stderr)
        print(f"# {net}: {bumps} bumps, {len(points)} feed points")
        print(f"sources.{net} = [")
        for strap_x, strap_y in points:
            print(f'  ["M9", {strap_x:.3f}, {strap_y:.3f}],')
        print("]")


main()
