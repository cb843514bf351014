#!/usr/bin/env python3
# IR drop across both levels: sign-off's voltage files of the top and the slice in, each rail's added drop out

import argparse
import csv
import glob
import os
import sys

# static drop within 3% per rail, the levels' drops added (Liger-AMBR requirements, Targets)
LIMIT_PCT = 3.0

# each level's share of it (Liger-AMBR specification, section IR drop)
TOP_SHARE_PCT = 2.0
SLICE_SHARE_PCT = 1.0

# the typical corner gives IR drop; ASAP7's TT Liberty states nom_voltage 0.7 V
SUPPLY_V = 0.7


def read_rails(folder):
    rails = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.voltage.csv"))):
        net = os.path.basename(path)[:-len(".voltage.csv")]
        worst = {}
        with open(path) as text:
            reader = csv.DictReader(text)
            if not reader.fieldnames or not {"Instance", "Voltage"} <= set(reader.fieldnames):
                raise ValueError("%s has no Instance and Voltage columns" % path)
            for row in reader:
                instance = row["Instance"].replace("\\", "")
                volts = float(row["Voltage"])
                worst.setdefault(instance, []).append(volts)
        if not worst:
            raise ValueError("%s holds no voltages" % path)
        rails[net] = worst
    if not rails:
        raise ValueError("no *.voltage.csv in %s" % folder)
    return rails


def drops(voltages, supply):
    # a ground rail rises from 0 V, a power rail falls from the supply
    values = [v for volts in voltages.values() for v in volts]
    ground = sum(values) / len(values) < supply / 2
    return {instance: max(volts) if ground else supply - min(volts) for instance, volts in voltages.items()}, ground


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of each rail, the top's and the slice's added")
    parser.add_argument("--top", required=True, help="the top's sign-off ir folder")
    parser.add_argument("--slice", required=True, help="the slice's sign-off ir folder")
    parser.add_argument("--block-prefix", default="u_slice", help="name of the slice instances at the top")
    parser.add_argument("--blocks", type=int, default=8, help="slice instances expected at the top")
    parser.add_argument("--supply", type=float, default=SUPPLY_V)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--top-share", type=float, default=TOP_SHARE_PCT)
    parser.add_argument("--slice-share", type=float, default=SLICE_SHARE_PCT)
    args = parser.parse_args()

    print("measure_ir: reading %s and %s" % (args.top, args.slice))
    try:
        top_rails = read_rails(args.top)
        slice_rails = read_rails(args.slice)
    except (OSError, ValueError) as error:
        print("measure_ir: FAIL, can't read the voltages: %s" % error)
        return 1
    if set(top_rails) != set(slice_rails):
        print("measure_ir: FAIL, the levels' rails differ: top %s, slice %s"
              % (" ".join(sorted(top_rails)), " ".join(sorted(slice_rails))))
        return 1

    failed = 0
    over_share = 0
    limit_v = args.limit / 100 * args.supply
    top_share_v = args.top_share / 100 * args.supply
    slice_share_v = args.slice_share / 100 * args.supply
    for net in sorted(top_rails):
        top_drops, ground = drops(top_rails[net], args.supply)
        slice_drops, slice_ground = drops(slice_rails[net], args.supply)
        if ground != slice_ground:
            print("measure_ir: FAIL, %s is a ground rail at one level and a power rail at the other" % net)
            return 1
        own = max(slice_drops.values())
        blocks = {name: value for name, value in top_drops.items() if name.startswith(args.block_prefix)}
        cells = [value for name, value in top_drops.items() if not name.startswith(args.block_prefix)]
        if len(blocks) != args.blocks:
            print("measure_ir: FAIL, %d instances %s* in the top's %s voltages, not %d"
                  % (len(blocks), args.block_prefix, net, args.blocks))
            return 1
        print("measure_ir: %s (%s): slice's own drop %.2f mV; the top's own cells %.2f mV"
              % (net, "ground" if ground else "power", 1e3 * own, 1e3 * max(cells, default=0.0)))

        # each level against its own share
        top_worst = max(list(blocks.values()) + cells)
        for level, value, share, share_v in (("top", top_worst, args.top_share, top_share_v),
                                             ("slice", own, args.slice_share, slice_share_v)):
            verdict = "pass" if value <= share_v else "FAIL"
            over_share += verdict == "FAIL"
            print("  %-5s share: %6.2f mV, %.2f%% of %.2f V (share %.1f%%): %s"
                  % (level, 1e3 * value, 100 * value / args.supply, args.supply, share, verdict))
        for name in sorted(blocks):
            total = blocks[name] + own
            verdict = "pass" if total <= limit_v else "FAIL"
            failed += verdict == "FAIL"
            print("  %-9s top %6.2f mV + slice %5.2f mV = %6.2f mV, %.2f%% of %.2f V (limit %.1f%%): %s"
                  % (name, 1e3 * blocks[name], 1e3 * own, 1e3 * total, 100 * total / args.supply,
                     args.supply, args.limit, verdict))

    print("measure_ir: %d slice rails over %.1f%%: %s" % (failed, args.limit, "FAIL" if failed else "pass"))
    print("measure_ir: %d level drops over their share: %s" % (over_share, "FAIL" if over_share else "pass"))
    return 1 if failed or over_share else 0


if __name__ == "__main__":
    sys.exit(main())
