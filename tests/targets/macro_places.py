#!/usr/bin/env python3
"""Every SRAM of the revision stands where the base has it: same place, same orientation."""
import re
import sys


def macros(path):
    places = {}
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(RM_\w+)\s+.*?\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(path) as lines:
        for line in lines:
            match = pattern.match(line)
            if match:
                name, master, _, x, y, orient = match.groups()
                places[name] = (master, int(x), int(y), orient)
    return places


base_path, revised_path = sys.argv[1:3]
base = macros(base_path)
revised = macros(revised_path)
failed = 0
if len(base) != 10:
    print(f"FAIL: {len(base)} SRAMs in {base_path}, 10 planned")
    failed += 1
for name, place in sorted(base.items()):
    if revised.get(name) == place:
        print(f"pass: {name} at ({place[1]}, {place[2]}) {place[3]}, as in the base")
    else:
        print(f"FAIL: {name} at {revised.get(name)}, the base has {place}")
        failed += 1
for name in sorted(set(revised) - set(base)):
    print(f"FAIL: {name} is not in the base")
    failed += 1
print(f"{len(base) - min(failed, len(base))} passed, {failed} failed")
sys.exit(1 if failed else 0)
