#!/usr/bin/env python3
# ==============================================================================
# spare_inventory.py  Spare cells of a routed DEF, their state and reach
# ==============================================================================
"""usage: spare_inventory.py ROUTED.def INVENTORY.tsv --plan PLAN --reach UM
                          [--clusters CLUSTERS.tsv] [--straps UM [--apart BIT,...]] [--lef LEF ...]

PLAN is the ECO file of release 1.2, whose straps feed revision multiplexers,
or the spare plan of the flow, whose straps are found in the DEF by name and
feed the read logic directly."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_c(\d+)_(.+)_([a-h])$")
COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ SOURCE \w+)?(?: \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+))?"
                       r"(?: \+ SOURCE \w+)?(?: \+ WEIGHT \d+)?$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
CLOCK_GATE = re.compile(r"^sg13g2_slgcp_")
CLOCK_BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv)_")
FLOP = re.compile(r"^sg13g2_s?dfr")
TIE_CELL = re.compile(r"^sg13g2_tie(lo|hi)$")
STRAP = re.compile(r"^u_regport\.u_control\.u_revision\.u_(high|low)_(\d+)$")
MIRRORED = ("S", "FN")
FANOUT_LIMIT = 8

failures = []


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def problem(message):
    print(f"FAIL  {message}")
    failures.append(message)


def unescape(name):
    return name.replace("\\", "")


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ------------------------------------------------------------------------------
# LEF and DEF
# ------------------------------------------------------------------------------

def read_lef(paths):
    """Cell sizes, and each pin's direction and centre of its shapes."""
    sizes = {}
    pins = defaultdict(dict)
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = pin = None
        box = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
                box = [float("inf"), float("inf"), -float("inf"), -float("inf")]
                pins[macro][pin] = {"direction": None, "centre": None}
            elif words[0] == "DIRECTION" and pin:
                pins[macro][pin]["direction"] = words[1]
            elif words[0] in ("RECT", "POLYGON") and pin:
                values = [float(w) for w in words[1:] if w != ";"]
                xs, ys = values[0::2], values[1::2]
                box = [min(box[0], *xs), min(box[1], *ys), max(box[2], *xs), max(box[3], *ys)]
                pins[macro][pin]["centre"] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes, pins


def read_def(path):
    if not os.path.isfile(path):
        fail(f"no DEF {path}")
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    nets_section = re.search(r"\nNETS (\d+) ;(.*?)\nEND NETS", text, re.S)
    if not units or not section or not nets_section:
        fail(f"{path}: no UNITS, COMPONENTS or NETS section")
    scale = float(units.group(1))

    components = {}
    for entry in section.group(2).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        match = COMPONENT.match(entry)
        if not match or match.group(3) is None:
            fail(f"{path}: unread component: {entry[:100]}")
        components[unescape(match.group(1))] = (match.group(2), int(match.group(4)) / scale,
                                                int(match.group(5)) / scale, match.group(6))
    if len(components) != int(section.group(1)):
        fail(f"{path}: {len(components)} components read, {section.group(1)} declared")

    # Connections come before the first '+' of a net, wiring after it
    nets = {}
    wiring = {}
    for entry in nets_section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        if not entry.startswith("- "):
            fail(f"{path}: unread net: {' '.join(entry.split())[:100]}")
        head, _, rest = entry.partition("+")
        name = unescape(head.split()[1])
        nets[name] = [(unescape(instance), pin) for instance, pin in CONNECTION.findall(head)]
        wiring[name] = rest
    if len(nets) != int(nets_section.group(1)):
        fail(f"{path}: {len(nets)} nets read, {nets_section.group(1)} declared")
    return scale, components, nets, wiring


def read_plan(path):
    if not os.path.isfile(path):
        fail(f"no ECO file {path}")
    plan = {}
    tie = None
    straps = {}
    multiplexers = {}
    for line in open(path):
        words = line.split()
        if words[:1] == ["spare"]:
            plan[words[1]] = int(words[2])
        elif words[:1] == ["spare_tie"]:
            tie = words[1]
        elif words[:1] == ["tie"]:
            match = re.search(r"\.u_(high|low)_(\d+)$", words[1])
            if match:
                straps.setdefault(int(match.group(2)), {})[match.group(1)] = words[1]
        elif words[:1] == ["cell"]:
            for word in words[3:]:
                pin, _, source = word.partition("=")
                multiplexers[source] = (f"eco_{words[1]}", pin)
    if not plan or not tie:
        fail(f"{path}: no spare plan")
    return plan, tie, straps, multiplexers


# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

def cell_centre(components, sizes, name):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    return (x + width / 2, y + height / 2)


def pin_centre(components, sizes, pins, name, pin):
    """A pin's centre on the placed cell, for the row orientations."""
    master, x, y, orient = components[name]
    width, height = sizes[master]
    px, py = pins[master][pin]["centre"]
    if orient in ("S", "FN"):
        px = width - px
    if orient in ("S", "FS"):
        py = height - py
    return (x + px, y + py)


def wire_length(wiring, scale):
    """Length of a net's routed wire by layer, in um."""
    lengths = Counter()
    for statement in re.split(r"\bNEW\b|\+ ROUTED", wiring):
        words = statement.split()
        if not words or words[0] == "+":
            continue
        layer = words[0]
        points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement)
        last = None
        for px, py in points:
            x = last[0] if px == "*" else int(px)
            y = last[1] if py == "*" else int(py)
            if last is not None:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / scale
            last = (x, y)
    return lengths


# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

def clock_leaves(components, nets, sizes):
    """Nets of each clock that drive registers, with their nearest clock gate.

    The tree is traced from the clock ports through buffers, inverters and
    clock gates, so no net name or net attribute is trusted."""
    driver_of = {}
    net_of = {}
    for name, connections in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = name
            if instance == "PIN":
                continue
            master = components.get(instance, (None,))[0]
            if master and pin in ("X", "Y", "GCLK", "Q"):
                driver_of[name] = (instance, pin)

    leaves = []
    for clock in ("clk", "reg_clk"):
        port_nets = [name for name, connections in nets.items() if ("PIN", clock) in connections]
        if len(port_nets) != 1:
            fail(f"the DEF has no net on the clock port {clock}")
        queue = [(port_nets[0], None)]
        seen = set()
        while queue:
            net, gate = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            sinks = []
            for instance, pin in nets[net]:
                if instance == "PIN" or (instance, pin) == driver_of.get(net):
                    continue
                master = components[instance][0]
                if CLOCK_GATE.match(master) and pin == "CLK":
                    output = net_of.get((instance, "GCLK"))
                    if output:
                        queue.append((output, instance))
                elif CLOCK_BUFFER.match(master):
                    for out_pin in ("X", "Y"):
                        output = net_of.get((instance, out_pin))
                        if output:
                            queue.append((output, gate))
                elif FLOP.match(master) and pin == "CLK":
                    sinks.append(cell_centre(components, sizes, instance))
            if sinks:
                loads = len([c for c in nets[net] if c[0] != "PIN"]) - 1
                driver = driver_of.get(net, ("PIN", None))[0]
                leaves.append({"clock": clock, "net": net, "gate": gate, "loads": loads, "sinks": sinks,
                               "driver": components[driver][0] if driver in components else "port"})
    return leaves


def nearest_leaf(point, leaves):
    best = None
    for leaf in leaves:
        reach = min(distance(point, sink) for sink in leaf["sinks"])
        if best is None or reach < best[0]:
            best = (reach, leaf)
    return best


# ------------------------------------------------------------------------------
# Inventory
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("inventory")
    parser.add_argument("--plan", required=True)
    parser.add_argument("--reach", type=float, required=True)
    parser.add_argument("--clusters")
    parser.add_argument("--straps", type=float, metavar="UM")
    parser.add_argument("--apart", default="", metavar="BITS")
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    lefs = args.lef or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                     "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
    sizes, pins = read_lef(lefs)
    plan, tie, straps, multiplexers = read_plan(args.plan)
    scale, components, nets, wiring = read_def(args.def_file)

    # Spares by cluster, logic cells apart
    spares = {}
    logic = []
    for name, (master, x, y, orient) in components.items():
        if master.startswith("RM_") or master.startswith("sg13g2_fill"):
            continue
        if master not in sizes:
            fail(f"cell type {master} of {name} is not in the LEF")
        match = SPARE.match(name)
        if match:
            spares[name] = {"master": master, "centre": cell_centre(components, sizes, name),
                            "cluster": f"c{match.group(1)}"}
        elif name.startswith("spare_"):
            fail(f"spare {name} does not follow the naming of a cluster")
        else:
            logic.append((name, cell_centre(components, sizes, name)))
    if not spares:
        fail("no spare cells in the DEF")

    # Pins of every spare, and the tie nets of each cluster
    pins_of = defaultdict(dict)
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares:
                pins_of[instance][pin] = net
    tie_low = defaultdict(set)
    tie_high = defaultdict(set)
    for name, spare in spares.items():
        for pin, net in pins_of[name].items():
            if spare["master"] == tie:
                tie_low[spare["cluster"]].add(net)
            elif TIE_CELL.match(spare["master"]):
                tie_high[spare["cluster"]].add(net)
    tie_cluster = {net: cluster for group in (tie_low, tie_high) for cluster, names in group.items()
                   for net in names}

    # State of every spare: tied, or used by a change of metal. An unused
    # spare has every input on its own cluster's tie-low nets, a spare flop's
    # reset input on the tie-high net allowed, and every output open. A used
    # spare may hold any input on its own cluster's tie-low or tie-high net,
    # as a NAND2 used as an inverter does with B on the tie-high.
    used = []
    for name in sorted(spares):
        spare = spares[name]
        master, cluster = spare["master"], spare["cluster"]
        if master == tie:
            spare["state"] = "tie"
            continue
        off_tie = []
        held_high = []
        misplaced = []
        for pin, info in sorted(pins[master].items()):
            if info["direction"] != "INPUT":
                continue
            net = pins_of[name].get(pin)
            if net is None:
                misplaced.append(f"{pin} open")
            elif net in tie_low[cluster]:
                continue
            elif net in tie_high[cluster]:
                if not (FLOP.match(master) and pin == "RESET_B"):
                    held_high.append(pin)
            elif net in tie_cluster:
                misplaced.append(f"{pin} on a tie net of cluster {tie_cluster[net]}")
            else:
                off_tie.append(f"{pin}={net}")
        driven = []
        for pin, info in sorted(pins[master].items()):
            net = pins_of[name].get(pin)
            if info["direction"] == "OUTPUT" and net is not None and len(nets[net]) > 1:
                driven.append(f"{pin}={net}")
        if not off_tie and not driven:
            spare["state"] = "tied"
            for text in [f"{pin} on the tie-high net" for pin in held_high] + misplaced:
                problem(f"unused spare {name}: {text}, not on its own cluster's tie-low net")
            continue

        spare["connections"] = off_tie + [f"{pin}=tie-high" for pin in held_high] + driven
        spare["state"] = "used"
        used.append(name)
        print(f"used spare {name} ({master}): {', '.join(spare['connections'])}")
        if not driven and master != "sg13g2_tiehi":
            problem(f"used spare {name} drives nothing: {', '.join(off_tie)}")
        if FLOP.match(master):
            clock_net = pins_of[name].get("CLK")
            if clock_net is None or clock_net in tie_cluster:
                problem(f"used spare flop {name} has its clock on a tie net")
            if pins_of[name].get("RESET_B") in tie_low[cluster]:
                problem(f"used spare flop {name} is held in reset by the tie-low net")
        for text in misplaced:
            problem(f"used spare {name}: {text}")

    # Tie nets that reach cells outside their cluster's spares
    for net, cluster in sorted(tie_cluster.items()):
        others = [instance for instance, pin in nets[net]
                  if instance not in spares or spares[instance]["cluster"] != cluster]
        if others:
            print(f"tie net {net} of cluster {cluster} also reaches {', '.join(sorted(others)[:4])}")

    # Every cluster holds the plan
    clusters = defaultdict(lambda: defaultdict(list))
    for name, spare in spares.items():
        clusters[spare["cluster"]][spare["master"]].append(name)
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
    # farther cluster can do better. The figure over unused spares alone
    # is given, not judged, because a change that uses a spare is no error.
    centre_of = {}
    radius_of = {}
    for cluster in complete:
        points = [spares[name]["centre"] for cells in clusters[cluster].values() for name in cells]
        cx = sum(p[0] for p in points) / len(points)
        cy = sum(p[1] for p in points) / len(points)
        centre_of[cluster] = (cx, cy)
        radius_of[cluster] = max(distance(p, (cx, cy)) for p in points)

    def worst_reach(states):
        def reach_to(point, cluster):
            worst = 0.0
            for master in plan:
                cells = [spares[name]["centre"] for name in clusters[cluster][master]
                         if spares[name]["state"] in states]
                if not cells:
                    return float("inf")
                worst = max(worst, min(distance(point, cell) for cell in cells))
            return worst

        worst = (0.0, None, None)
        missed = []
        for name, point in logic:
            order = sorted(complete, key=lambda c: distance(point, centre_of[c]))
            best = (float("inf"), None)
            for cluster in order:
                if distance(point, centre_of[cluster]) - radius_of[cluster] >= best[0]:
                    break
                reach = reach_to(point, cluster)
                if reach < best[0]:
                    best = (reach, cluster)
            if best[0] > worst[0]:
                worst = (best[0], name, best[1])
            if best[0] > args.reach:
                missed.append(name)
        return worst, missed

    worst, missed = worst_reach({"tied", "used"})

    # Inventory
    with open(args.inventory, "w") as out:
        out.write(f"# Generated by scripts/spare_inventory.py from {os.path.basename(args.def_file)}\n")
        out.write("name\ttype\tx_um\ty_um\tcluster\tstate\tconnections\n")
        for name in sorted(spares, key=lambda n: (spares[n]["cluster"], n)):
            spare = spares[name]
            out.write(f"{name}\t{spare['master']}\t{spare['centre'][0]:.2f}\t{spare['centre'][1]:.2f}\t"
                      f"{spare['cluster']}\t{spare['state']}\t{' '.join(spare.get('connections', [])) or '-'}\n")

    # Clusters and the nearest clock leaves with room for a spare flop
    if args.clusters:
        leaves = [leaf for leaf in clock_leaves(components, nets, sizes) if leaf["loads"] < FANOUT_LIMIT]
        kinds = [("clk", "nearest", [leaf for leaf in leaves if leaf["clock"] == "clk"]),
                 ("clk", "free-running", [leaf for leaf in leaves if leaf["clock"] == "clk" and not leaf["gate"]]),
                 ("reg_clk", "nearest", [leaf for leaf in leaves if leaf["clock"] == "reg_clk"])]
        farthest = defaultdict(float)
        with open(args.clusters, "w") as out:
            out.write(f"# Generated by scripts/spare_inventory.py from {os.path.basename(args.def_file)}\n")
            out.write("cluster\tx_um\ty_um\tradius_um\tclock\tleaf_kind\tleaf\tleaf_driver\tclock_gate\t"
                      "leaf_loads\tsink_distance_um\n")
            for cluster in complete:
                cx, cy = centre_of[cluster]
                for clock, kind, candidates in kinds:
                    if not candidates:
                        fail(f"no {kind} leaf of {clock} with room for a load")
                    reach, leaf = nearest_leaf((cx, cy), candidates)
                    farthest[(clock, kind)] = max(farthest[(clock, kind)], reach)
                    out.write(f"{cluster}\t{cx:.2f}\t{cy:.2f}\t{radius_of[cluster]:.1f}\t{clock}\t{kind}\t"
                              f"{leaf['net']}\t{leaf['driver']}\t{leaf['gate'] or 'none'}\t{leaf['loads']}\t"
                              f"{reach:.1f}\n")
        for clock, kind, candidates in kinds:
            print(f"clock leaves of {clock} with room, {kind}: {len(candidates)}, "
                  f"farthest nearest sink from a cluster centre: {farthest[(clock, kind)]:.1f} um")

    # Revision straps: each pair's separation, each strap's distance to the
    # input that takes its bit, and the new wire that a change of the bit
    # needs at least (to the other strap or to that input). The input is the
    # revision multiplexer's where the plan names one (release 1.2), and
    # otherwise the nearest load of the bit's net.
    if args.straps is not None:
        apart = {int(bit) for bit in args.apart.split(",") if bit}
        if not straps:
            for name in components:
                match = STRAP.match(name)
                if match:
                    straps.setdefault(int(match.group(2)), {})[match.group(1)] = name
        if not straps:
            fail(f"no revision straps in {args.plan} or the DEF")
        outputs = {"high": "L_HI", "low": "L_LO"}
        print(f"{'ID bit':<7} {'pair um':>8} {'high um':>8} {'low um':>8} {'in use':>7} {'change um':>10}  "
              f"{'input':<28} routed um")
        for index in sorted(straps):
            pair = straps[index]
            bit = 8 + index
            if set(pair) != {"high", "low"}:
                fail(f"ID bit {bit} lacks a strap of its pair")
            missing = [pair[level] for level in ("high", "low") if pair[level] not in components]
            if missing:
                problem(f"revision strap {missing[0]} is not in the DEF")
                continue
            net_of = {}
            for net, connections in nets.items():
                for level in ("high", "low"):
                    if (pair[level], outputs[level]) in connections and len(connections) > 1:
                        net_of[level] = net
            if multiplexers:
                planned = [level for level in ("high", "low") if pair[level] in multiplexers]
                if len(planned) != 1:
                    fail(f"{args.plan}: ID bit {bit} takes {len(planned)} straps")
                load = multiplexers[pair[planned[0]]]
                if load[0] not in components:
                    problem(f"revision multiplexer {load[0]} is not in the DEF")
                    continue

                # The strap in use is the one wired to the multiplexer input in
                # the DEF, since a metal-only change of revision moves it from
                # the plan.
                in_use = [level for level, net in net_of.items() if load in nets[net]]
                if len(in_use) != 1:
                    problem(f"ID bit {bit}: {len(in_use)} straps drive {load[0]}/{load[1]}")
                    continue
                level = in_use[0]
            else:
                if len(net_of) != 1:
                    problem(f"ID bit {bit}: {len(net_of)} straps of the pair drive a net, one expected")
                    continue
                level = next(iter(net_of))
                source = pin_centre(components, sizes, pins, pair[level], outputs[level])
                loads = [(instance, pin) for instance, pin in nets[net_of[level]]
                         if instance != pair[level] and instance in components]
                if not loads:
                    problem(f"ID bit {bit}: the net of {pair[level]} reaches no cell")
                    continue
                load = min(loads, key=lambda c: distance(source, pin_centre(components, sizes, pins, *c)))
            mirrored = [f"{pair[side]} ({components[pair[side]][3]})" for side in ("high", "low")
                        if components[pair[side]][3] in MIRRORED]
            if mirrored:
                problem(f"ID bit {bit}: {', '.join(mirrored)} mirrored about its vertical axis, "
                        f"which the limit of a pair does not cover")
            place = {side: pin_centre(components, sizes, pins, pair[side], outputs[side]) for side in ("high", "low")}
            target = pin_centre(components, sizes, pins, *load)
            lengths = wire_length(wiring[net_of[level]], scale)
            separation = distance(place["high"], place["low"])
            other = "low" if level == "high" else "high"
            change = min(separation, distance(place[other], target))
            print(f"{bit:<7} {separation:>8.1f} {distance(place['high'], target):>8.1f} "
                  f"{distance(place['low'], target):>8.1f} {level:>7} {change:>10.1f}  {load[0] + '/' + load[1]:<28} "
                  f"{', '.join(f'{layer} {length:.1f}' for layer, length in sorted(lengths.items()))}")
            if separation <= args.straps and bit in apart:
                problem(f"ID bit {bit}: the pair is side by side ({separation:.1f} um), "
                        f"but recorded as apart")
            elif separation > args.straps and bit in apart:
                print(f"ID bit {bit}: the pair is not side by side ({separation:.1f} um), as recorded")
            elif separation > args.straps:
                problem(f"ID bit {bit}: the pair is {separation:.1f} um apart, "
                        f"side by side is at most {args.straps:g} um")

    # Counts
    types = Counter(spare["master"] for spare in spares.values())
    unused = Counter(spare["master"] for spare in spares.values() if spare["state"] == "tied")
    spare_count = sum(count for master, count in types.items() if master != tie)
    print(f"{'type':<20} {'cells':>6} {'unused':>7}")
    for master in list(plan) + [tie]:
        print(f"{master:<20} {types.get(master, 0):>6} {unused.get(master, 0) if master != tie else '':>7}")
    print(f"clusters: {len(clusters)}, complete: {len(complete)}")
    print(f"spare cells: {spare_count} ({100.0 * spare_count / len(logic):.2f}% of {len(logic)} logic cells), "
          f"unused: {sum(unused.values())}, used: {len(used)}, tie cells: {types.get(tie, 0)}")
    tied_flops = [name for name, spare in spares.items() if FLOP.match(spare["master"]) and spare["state"] == "tied"]
    print(f"tied spare flops: {len(tied_flops)}")
    print(f"largest cluster radius: {max(radius_of.values()) if radius_of else 0:.1f} um")
    print(f"worst reach: {worst[0]:.1f} um, from {worst[1]} to cluster {worst[2]} (limit {args.reach:g} um)")
    if used:
        unused_worst, _ = worst_reach({"tied"})
        print(f"worst reach over unused spares: {unused_worst[0]:.1f} um, from {unused_worst[1]} "
              f"to cluster {unused_worst[2]}")
    if len(complete) != len(clusters):
        problem(f"{len(clusters) - len(complete)} clusters differ from the plan")
    if missed:
        problem(f"{len(missed)} logic cells lie beyond {args.reach:g} um of every complete cluster, e.g. {missed[0]}")
    if failures:
        sys.exit(1)
    print(f"PASS  every unused spare tied in its own cluster, every used one driving a net, "
          f"every logic cell within {args.reach:g} um of a complete cluster")


if __name__ == "__main__":
    main()
