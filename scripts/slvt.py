#!/usr/bin/env python3
# SLVT share of each level
import argparse
import os
import re
import sys

from inputs import describe

LIMIT_PCT = 35.0
LANES = 4
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP)")


# count the cells of a netlist by threshold voltage
def count(path):
    if not os.path.isfile(path):
        raise SystemExit("slvt: no netlist %s" % path)
    print("slvt: reading %s" % describe(path), flush=True)
    with open(path) as handle:
        text = handle.read()
    counts = {"R": 0, "L": 0, "SL": 0}
    others = {}
    for master, name in INSTANCE.findall(text):
        if master in KEYWORDS or PHYSICAL.match(master):
            continue
        flavor = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if flavor:
            counts[flavor.group(1)] += 1
        else:
            others[master] = others.get(master, 0) + 1
    cells = sum(counts.values())
    if cells == 0:
        raise SystemExit("slvt: no standard cell read from %s" % path)
    return counts, others


def share(counts):
    return 100.0 * counts["SL"] / sum(counts.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/top/final.v")
    parser.add_argument("--lane-netlist", default="build/lane/final.v")
    parser.add_argument("--limit-pct", type=float, default=LIMIT_PCT)
    args = parser.parse_args()

    lane, lane_others = count(args.lane_netlist)
    top, top_others = count(args.top_netlist)

    # the top must hold the four lanes and only the known macros
    lanes = top_others.get("rsp_lane", 0)
    if lanes != LANES:
        raise SystemExit("slvt: the top netlist holds %d lanes, not %d" % (lanes, LANES))
    for name, others in (("lane", lane_others), ("top", top_others)):
        unknown = sorted(master for master in others if not master.startswith(("fake", "rsp_lane")))
        if unknown:
            raise SystemExit("slvt: %s has cells of no known flavor: %s" % (name, " ".join(unknown[:5])))

    # shares per level and over the whole design
    overall = {flavor: top[flavor] + LANES * lane[flavor] for flavor in top}
    rows = [("lane (one copy)", lane), ("top (own cells)", top), ("overall (top + 4 lanes)", overall)]
    failed = 0
    print("%-26s %8s %8s %8s %8s %7s" % ("level", "cells", "RVT", "LVT", "SLVT", "SLVT %"))
    for label, counts in rows:
        value = share(counts)
        verdict = "pass" if value <= args.limit_pct else "FAIL"
        failed += verdict == "FAIL"
        print("%-26s %8d %8d %8d %8d %6.1f%% %s" % (label, sum(counts.values()), counts["R"], counts["L"], counts["SL"], value, verdict))
    print("slvt: limit %.0f%% of cells at each level and overall" % args.limit_pct)
    if failed:
        print("slvt: %d figures over the limit" % failed)
        return 1
    print("slvt: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
