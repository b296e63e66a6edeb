#!/usr/bin/env python3
"""Compare the tables of flow/rc_correlation.tcl: wire capacitance of each
signal net and setup slack of the worst endpoints, estimated from global
routes against extracted from detailed routes. A line it can't read stops it."""
import argparse
import re
import statistics
import sys


def read_caps(path):
    caps = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3:
                sys.exit(f"{path}:{number}: expected 3 fields")
            caps[fields[0]] = (float(fields[1]), float(fields[2]))
    return caps


# pin (cell) required actual slack (MET|VIOLATED), times in ps
ENDPOINT = re.compile(r"^(\S+) \(\S+\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
SKIP = re.compile(r"^(|-+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|max_delay/setup group .+)$")


def read_endpoints(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            match = ENDPOINT.match(text)
            if match:
                slacks.setdefault(match.group(1), float(match.group(4)))
            elif not SKIP.match(text):
                sys.exit(f"{path}:{number}: unread line: {text}")
    if not slacks:
        sys.exit(f"{path}: no endpoint read")
    return slacks


def percentiles(values, points=(10, 50, 90, 99)):
    ordered = sorted(values)
    return {p: ordered[min(len(ordered) - 1, int(len(ordered) * p / 100))] for p in points}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    args = parser.parse_args()
    est = read_caps(f"{args.folder}/caps_groute.tsv")
    ext = read_caps(f"{args.folder}/caps_spef.tsv")
    if set(est) != set(ext):
        sys.exit("the two views hold different nets")
    total_est = sum(value[0] for value in est.values())
    total_ext = sum(value[0] for value in ext.values())
    print(f"signal nets: {len(est)}")
    print(f"wire capacitance: estimate {total_est * 1e12:.1f} pF, extracted {total_ext * 1e12:.1f} pF, "
          f"ratio {total_ext / total_est:.3f}")
    buckets = [(0, 1e-15), (1e-15, 3e-15), (3e-15, 10e-15), (10e-15, 30e-15), (30e-15, 1)]
    for low, high in buckets:
        ratios = [ext[n][0] / est[n][0] for n in est if low <= est[n][0] < high and est[n][0] > 0]
        if ratios:
            p = percentiles(ratios)
            print(f"  estimate {low * 1e15:5.0f} to {min(high, 1) * 1e15:7.0f} fF: {len(ratios):6d} nets, "
                  f"extracted/estimated p10 {p[10]:.2f} p50 {p[50]:.2f} p90 {p[90]:.2f} p99 {p[99]:.2f}")
    grown = sorted(est, key=lambda n: ext[n][0] - est[n][0], reverse=True)[:15]
    print("largest growth (fF, estimate -> extracted):")
    for name in grown:
        print(f"  {name}: {est[name][0] * 1e15:.2f} -> {ext[name][0] * 1e15:.2f}")
    s_est = read_endpoints(f"{args.folder}/endpoints_groute.txt")
    s_ext = read_endpoints(f"{args.folder}/endpoints_spef.txt")
    common = [e for e in s_ext if e in s_est]
    deltas = [s_ext[e] - s_est[e] for e in common]
    print(f"endpoints in both worst lists: {len(common)} of {len(s_ext)} (extracted) and {len(s_est)} (estimated)")
    print(f"worst slack: estimated {min(s_est.values()):.1f} ps, extracted {min(s_ext.values()):.1f} ps")
    if deltas:
        p = percentiles(deltas)
        print(f"slack change extracted - estimated (ps): mean {statistics.mean(deltas):.1f}, p10 {p[10]:.1f}, "
              f"p50 {p[50]:.1f}, p90 {p[90]:.1f}")


if __name__ == "__main__":
    main()
