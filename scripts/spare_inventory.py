#!/usr/bin/env python3
# ==============================================================================
# spare_inventory.py  Spare cells of a routed DEF and their reach
# ==============================================================================
"""Write the inventory of the spare cells of a routed DEF and measure their reach.

usage: spare_inventory.py ROUTED.def INVENTORY.tsv --plan ECO_FILE --reach UM
                          [--clusters CLUSTERS.tsv] [--lef LEF ...]

A spare is an instance named spare_cNN_TYPE_L (its tie cells spare_cNN_tie_L).
Each cluster must hold the spare types and counts of the plan's 'spare' lines.
The reach of a logic cell is the Manhattan distance, centre to centre, to the
farthest spare type of its nearest cluster, taking the nearest cell of each
type. Every logic cell (fillers, macros and spares aside) must lie within UM.
Exit 1 on a miss, an unread line, a missing file or an unknown cell type.
CLUSTERS.tsv gives each cluster's centre and the nearest leaf net of the clock
tree that drives fewer registers than the cells' fanout limit, for a spare flop.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_c(\d+)_(.+)_([a-h])$")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
                       r"(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)?$")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not units or not section:
        fail(f"{path}: no UNITS or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match or match.group(3) is None:
            fail(f"{path}: unread component: {entry[:100]}")
        name, master = match.group(1).replace("\\", ""), match.group(2)
        components.append((name, master, int(match.group(4)) / scale, int(match.group(5)) / scale,
                           match.group(6)))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return components


def read_clock_leaves(path, place, fanout_limit=8):
    """Leaf nets of the clock tree with room for one more load, and their drivers."""
    text = open(path).read()
    section = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS", text, re.S)
    if not section:
        fail(f"{path}: no NETS section")
    leaves = []
    for entry in section.group(2).split(";"):
        if "+ USE CLOCK" not in entry:
            continue
        name = entry.split()[1]
        pins = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
        drivers = [instance for instance, pin in pins if pin in ("X", "GCLK")]
        loads = [instance for instance, pin in pins if pin == "CLK"]
        if len(drivers) != 1 or not loads:
            continue
        if len(pins) - 1 < fanout_limit and drivers[0] in place:
            leaves.append((name, drivers[0], len(pins) - 1, place[drivers[0]]))
    return leaves


def read_plan(path):
    if not os.path.isfile(path):
        fail(f"no ECO file {path}")
    plan = {}
    tie = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["spare"]:
            plan[words[1]] = int(words[2])
        elif words[:1] == ["spare_tie"]:
            tie = words[1]
    if not plan or not tie:
        fail(f"{path}: no spare plan")
    return plan, tie


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("inventory")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--clusters")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                     "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    sizes = read_lef_sizes(lefs)
    plan, tie = read_plan(args.plan)
    components = read_components(args.def_file)

    # Spares by cluster, logic cells apart
    spares = []
    logic = []
    for name, master, x, y, orient in components:
        if master.startswith("RM_") or master.startswith("sg13g2_fill"):
            continue
        if master not in sizes:
            fail(f"cell type {master} of {name} is not in the LEF")
        width, height = sizes[master]
        centre = (x + width / 2, y + height / 2)
        match = SPARE.match(name)
        if match:
            spares.append((name, master, centre, f"c{match.group(1)}"))
        elif name.startswith("spare_"):
            fail(f"spare {name} does not follow the naming of a cluster")
        else:
            logic.append((name, centre))
    if not spares:
        fail("no spare cells in the DEF")

    clusters = defaultdict(lambda: defaultdict(list))
    for name, master, centre, cluster in spares:
        clusters[cluster][master].append(centre)

    # Every cluster holds the plan
    complete = []
    for cluster in sorted(clusters):
        held = {master: len(cells) for master, cells in clusters[cluster].items() if master != tie}
        missing = [f"{master} {held.get(master, 0)} of {count}" for master, count in plan.items()
                   if held.get(master, 0) != count]
        extra = [master for master in held if master not in plan]
        if missing or extra:
            print(f"cluster {cluster} differs from the plan: {', '.join(missing + extra)}")
        else:
            complete.append(cluster)

    # Reach: nearest complete cluster by its centre first, stop once no
    # farther cluster can do better
    centre_of = {}
    radius_of = {}
    for cluster in complete:
        points = [p for cells in clusters[cluster].values() for p in cells]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        centre_of[cluster] = (cx, cy)
        radius_of[cluster] = max(abs(p[0] - cx) + abs(p[1] - cy) for p in points)

    def reach_to(point, cluster):
        px, py = point
        return max(min(abs(px - x) + abs(py - y) for x, y in clusters[cluster][master]) for master in plan)

    worst = (0.0, None, None)
    missed = []
    for name, point in logic:
        order = sorted(complete, key=lambda c: abs(point[0] - centre_of[c][0]) + abs(point[1] - centre_of[c][1]))
        best = (float("inf"), None)
        for cluster in order:
            bound = abs(point[0] - centre_of[cluster][0]) + abs(point[1] - centre_of[cluster][1]) - radius_of[cluster]
            if bound >= best[0]:
                break
            distance = reach_to(point, cluster)
            if distance < best[0]:
                best = (distance, cluster)
        if best[0] > worst[0]:
            worst = (best[0], name, best[1])
        if best[0] > args.reach:
            missed.append(name)

    # Inventory
    with open(args.inventory, "w") as out:
        out.write(f"# Generated by scripts/spare_inventory.py from {os.path.basename(args.def_file)}\n")
        out.write("name\ttype\tx_um\ty_um\tcluster\n")
        for name, master, centre, cluster in sorted(spares, key=lambda s: (s[3], s[0])):
            out.write(f"{name}\t{master}\t{centre[0]:.2f}\t{centre[1]:.2f}\t{cluster}\n")

    if args.clusters:
        place = {name: (x, y) for name, master, x, y, orient in components}
        leaves = read_clock_leaves(args.def_file, place)
        with open(args.clusters, "w") as out:
            out.write(f"# Generated by scripts/spare_inventory.py from {os.path.basename(args.def_file)}\n")
            out.write("cluster\tx_um\ty_um\tradius_um\tclock_leaf\tleaf_driver\tleaf_loads\tleaf_distance_um\n")
            farthest = 0.0
            for cluster in complete:
                cx, cy = centre_of[cluster]
                leaf = min(leaves, key=lambda l: abs(l[3][0] - cx) + abs(l[3][1] - cy))
                distance = abs(leaf[3][0] - cx) + abs(leaf[3][1] - cy)
                farthest = max(farthest, distance)
                out.write(f"{cluster}\t{cx:.2f}\t{cy:.2f}\t{radius_of[cluster]:.1f}\t{leaf[0]}\t{leaf[1]}\t"
                          f"{leaf[2]}\t{distance:.1f}\n")
        print(f"clock leaves with room for a load: {len(leaves)}, farthest from a cluster: {farthest:.1f} um")

    types = Counter(master for name, master, centre, cluster in spares)
    spare_count = sum(count for master, count in types.items() if master != tie)
    print(f"{'type':<20} {'cells':>6}")
    for master in list(plan) + [tie]:
        print(f"{master:<20} {types.get(master, 0):>6}")
    print(f"clusters: {len(clusters)}, complete: {len(complete)}")
    print(f"spare cells: {spare_count} ({100.0 * spare_count / len(logic):.2f}% of {len(logic)} logic cells), "
          f"tie cells: {types.get(tie, 0)}")
    print(f"largest cluster radius: {max(radius_of.values()) if radius_of else 0:.1f} um")
    print(f"worst reach: {worst[0]:.1f} um, from {worst[1]} to cluster {worst[2]} (limit {args.reach:g} um)")
    if len(complete) != len(clusters):
        fail(f"{len(clusters) - len(complete)} clusters differ from the plan")
    if missed:
        fail(f"{len(missed)} logic cells lie beyond {args.reach:g} um of every complete cluster, e.g. {missed[0]}")
    print(f"PASS  every logic cell within {args.reach:g} um of a complete cluster")


if __name__ == "__main__":
    main()
