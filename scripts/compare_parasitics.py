#!/usr/bin/env python3
# Estimated against extracted net capacitance

import argparse
import collections
import re
import statistics
import sys

C_UNITS = {"PF": 1.0, "FF": 1e-3}
R_UNITS = {"KOHM": 1000.0, "OHM": 1.0}


def read_spef(path):
    names = {}
    caps = {}
    res = collections.defaultdict(float)
    c_unit = r_unit = None
    net = section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                c_unit = float(value) * C_UNITS[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                r_unit = float(value) * R_UNITS[unit]
            elif line.startswith("*D_NET"):
                if c_unit is None or r_unit is None:
                    sys.exit(f"{path}: no *C_UNIT or *R_UNIT ahead of the nets")
                _, name, cap = line.split()[:3]
                net = names.get(name, name).replace("\\", "")
                caps[net] = float(cap) * c_unit
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) >= 4:
                    res[net] += float(fields[3]) * r_unit
            elif net is None:
                match = re.match(r"(\*\d+)\s+(\S+)\s*$", line)
                if match:
                    names[match.group(1)] = match.group(2)
    if not caps:
        sys.exit(f"{path}: no nets read")
    return caps, res


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("estimate", help="SPEF written by estimate_parasitics")
    parser.add_argument("extracted", help="SPEF of the extracted layout")
    parser.add_argument("--step", type=float, default=20.0, help="bin width in fF")
    parser.add_argument("--bins", type=int, default=10)
    args = parser.parse_args()

    # Read both files
    print(f"compare_parasitics: reading {args.estimate}", flush=True)
    estimate, estimate_res = read_spef(args.estimate)
    print(f"compare_parasitics: reading {args.extracted}", flush=True)
    extracted, extracted_res = read_spef(args.extracted)
    common = [net for net in estimate if net in extracted]
    print(f"nets: {len(estimate)} estimated, {len(extracted)} extracted, {len(common)} in both")
    if len(common) < 0.9 * len(extracted):
        sys.exit("compare_parasitics: fewer than 90% of the extracted nets were estimated")

    # Bin by extracted capacitance
    bins = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for net in common:
        index = min(int(extracted[net] * 1000.0 / args.step), args.bins)
        entry = bins[index]
        entry[0] += 1
        entry[1] += estimate[net]
        entry[2] += extracted[net]
        entry[3] += estimate_res[net]
        entry[4] += extracted_res[net]
    print(f"{'extracted fF':>14} {'nets':>7} {'cap ext/est':>12} {'res ext/est':>12}")
    for index in sorted(bins):
        count, cap_est, cap_ext, res_est, res_ext = bins[index]
        low = index * args.step
        label = f"{low:.0f}-{low + args.step:.0f}" if index < args.bins else f">{low:.0f}"
        cap_ratio = cap_ext / cap_est if cap_est else float("nan")
        res_ratio = res_ext / res_est if res_est else float("nan")
        print(f"{label:>14} {count:7d} {cap_ratio:12.2f} {res_ratio:12.2f}")
    long_nets = [extracted[net] / estimate[net] for net in common
                 if extracted[net] * 1000.0 > args.step * args.bins and estimate[net] > 0]
    if long_nets:
        print(f"median cap ext/est over {args.step * args.bins:.0f} fF: {statistics.median(long_nets):.2f}")
    total_est = sum(estimate[net] for net in common)
    total_ext = sum(extracted[net] for net in common)
    print(f"total cap: estimated {total_est:.1f} pF, extracted {total_ext:.1f} pF")


if __name__ == "__main__":
    main()
