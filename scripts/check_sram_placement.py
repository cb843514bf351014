#!/usr/bin/env python3
# SRAM placement of an ECO layout against the frozen one
#
# Inputs: the frozen layout's DEF (--frozen) and the ECO layout's DEF (--eco). Output: one line per
# SRAM and a verdict; exit 1 when an SRAM moved, turned, went missing or was added.
import argparse
import re
import sys

# The slice's SRAM masters (Liger-AMBR architecture, section Memories)
SRAM_MASTERS = ("fakeram7_128x64", "fakeram_256x64", "fakeregfile_128x64")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                       re.M | re.S)


def srams(path):
    """Each SRAM instance's master, origin and orientation in a DEF's COMPONENTS section."""
    text = open(path).read()
    start = text.index("COMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    found = {}
    for entry in section.split(";"):
        match = COMPONENT.search(entry)
        if match and match.group(2) in SRAM_MASTERS:
            name = match.group(1).replace("\\", "")
            found[name] = (match.group(2), int(match.group(4)), int(match.group(5)), match.group(6))
    return found


def main():
    parser = argparse.ArgumentParser(description="SRAM placement of an ECO layout against the frozen one")
    parser.add_argument("--frozen", required=True)
    parser.add_argument("--eco", required=True)
    args = parser.parse_args()

    print(f"check_sram_placement: {args.eco} against {args.frozen}")
    frozen = srams(args.frozen)
    eco = srams(args.eco)
    if not frozen:
        print("check_sram_placement: FAIL, no SRAM in the frozen DEF")
        return 1
    faults = 0
    for name in sorted(set(frozen) | set(eco)):
        old = frozen.get(name)
        new = eco.get(name)
        if old == new:
            print(f"  same   {name}: {old[0]} at ({old[1]}, {old[2]}) {old[3]}")
        else:
            faults += 1
            print(f"  CHANGED {name}: frozen {old}, ECO {new}")
    if faults:
        print(f"check_sram_placement: FAIL, {faults} of {len(frozen)} SRAMs differ")
        return 1
    print(f"check_sram_placement: pass, {len(frozen)} SRAMs in place")
    return 0


if __name__ == "__main__":
    sys.exit(main())
