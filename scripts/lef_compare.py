#!/usr/bin/env python3
# ==============================================================================
# lef_compare.py  Differences between two abstracts of one block
# ==============================================================================
"""usage: lef_compare.py OLD.lef NEW.lef

Prints every difference, pin by pin. Only the antenna areas of the wiring
inside the block may change; any other difference, an added or lost pin or an
unread file fails (exit 1).
"""

import re
import sys

WIRING = ("ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA", "ANTENNAPARTIALCUTAREA")


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"FAIL  {error}")
    sections = {}
    name = "(header)"
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            name = words[1]
        sections.setdefault(name, []).append(line.strip())
        if words[:1] == ["END"] and len(words) == 2 and words[1] == name:
            name = "(body)"
    if len(sections) < 3:
        sys.exit(f"FAIL  {path}: no pins read")
    return sections


def keyed(lines):
    """Antenna lines by statement and layer, the rest as they are."""
    antenna = {}
    other = []
    for line in lines:
        match = re.match(r"(ANTENNA\w+) ([\d.]+) LAYER (\S+) ;", line)
        if match and match.group(1) in WIRING:
            antenna[(match.group(1), match.group(3))] = float(match.group(2))
        else:
            other.append(line)
    return antenna, other


old, new = read(sys.argv[1]), read(sys.argv[2])
failed = False
changed = 0
if set(old) != set(new):
    print(f"FAIL  pins only in one abstract: {sorted(set(old) ^ set(new))}")
    failed = True
for name in sorted(set(old) & set(new)):
    old_antenna, old_other = keyed(old[name])
    new_antenna, new_other = keyed(new[name])
    if old_other != new_other:
        print(f"FAIL  {name}: geometry or properties differ")
        failed = True
    for key in sorted(set(old_antenna) | set(new_antenna)):
        before, after = old_antenna.get(key), new_antenna.get(key)
        if before != after:
            print(f"{name}: {key[0]} on {key[1]} {before} -> {after}")
            changed += 1
if failed:
    sys.exit(1)
print(f"PASS  abstracts equal but for {changed} antenna areas of wiring inside the block")
