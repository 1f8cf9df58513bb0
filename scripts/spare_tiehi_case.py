#!/usr/bin/env python3
# ==============================================================================
# spare_tiehi_case.py  Copy of a routed DEF with a spare on its tie-high
# ==============================================================================
"""usage: spare_tiehi_case.py ROUTED.def COPY.def --cluster cNN (--used NET | --unused)

Wires input B of the cluster's first NAND2 spare to the cluster's tie-high
cell. With --used the spare also becomes an inverter of NET: A joins NET and Y
takes over the last input of a cell on NET. With --unused the spare keeps A on
its tie-low net and Y open."""

import argparse
import os
import re
import sys

from spare_inventory import read_lef


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("copy")
    parser.add_argument("--cluster", required=True)
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--used", metavar="NET")
    mode.add_argument("--unused", action="store_true")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"))
    args = parser.parse_args()

    if not os.path.isfile(args.def_file):
        fail(f"no DEF {args.def_file}")
    _, pins = read_lef([args.lef])
    text = open(args.def_file).read()
    section = re.search(r"\nNETS (\d+) ;\n(.*?)\nEND NETS", text, re.S)
    components = dict(re.findall(r"\n    - (\S+) (\S+) ", text[:section.start()])) if section else {}
    if not section or not components:
        fail(f"{args.def_file}: no COMPONENTS or NETS section")

    spare = f"spare_{args.cluster}_nand2_1_a"
    tiehi = f"spare_{args.cluster}_tiehi_a"
    for name in (spare, tiehi):
        if name not in components:
            fail(f"{args.def_file}: no cell {name}")

    # Net entries end at a line that closes with ';', their connections come
    # before the first '+'.
    entries = re.findall(r"    - .*?;\n", section.group(2) + "\n", re.S)
    edited = []
    added = []
    moved = None
    for entry in entries:
        cut = entry.find("+")
        if cut < 0:
            cut = entry.rindex(";")
        head, rest = entry[:cut], entry[cut:]
        name = head.split()[1]
        for pin in ("B", "A") if args.used else ("B",):
            head = re.sub(rf"\s*\( {re.escape(spare)} {pin} \)", "", head)
        if args.used and name.replace("\\", "") == args.used:
            loads = [(instance, pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)
                     if instance in components and not components[instance].startswith("sg13g2_antenna")
                     and pins[components[instance]].get(pin, {}).get("direction") == "INPUT"]
            if not loads:
                fail(f"{args.def_file}: net {args.used} reaches no cell input")
            moved = loads[-1]
            head = re.sub(rf"\s*\( {re.escape(moved[0])} {moved[1]} \)", "", head).rstrip() + f" ( {spare} A ) "
        if f"( {tiehi} L_HI )" in head:
            fail(f"{args.def_file}: {tiehi} already drives a net")
        edited.append(head + rest)
    if args.used and moved is None:
        fail(f"{args.def_file}: no net {args.used}")

    added.append(f"    - {tiehi}_net ( {tiehi} L_HI ) ( {spare} B ) + USE SIGNAL ;\n")
    if args.used:
        added.append(f"    - {spare}_y ( {spare} Y ) ( {moved[0]} {moved[1]} ) + USE SIGNAL ;\n")
    count = int(section.group(1)) + len(added)
    body = "".join(edited + added).rstrip("\n")
    with open(args.copy, "w") as out:
        out.write(text[:section.start()] + f"\nNETS {count} ;\n{body}\nEND NETS" + text[section.end():])

    if args.used:
        print(f"{spare}: A on {args.used}, B on {tiehi}, Y drives {moved[0]}/{moved[1]}")
    else:
        print(f"{spare}: B on {tiehi}, A on its tie-low net, Y open")


if __name__ == "__main__":
    main()
