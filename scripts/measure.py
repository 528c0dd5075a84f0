#!/usr/bin/env python3
# Measured floorplan and clock figures against the plan
import argparse
import os
import re
import sys
import time

from inputs import describe, corner_file
from timer_session import run_session

# the plan's floorplan targets, with the outlines fixed at RTL freeze
LANE_UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.03
LANE_ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
LANE_CORE_UM = (197.3, 131.5)
TOP_DIE_UM = (832.0, 258.1)
OUTLINE_TOLERANCE_UM = 0.1
CHANNEL_MAX_UM = 12.0
LANE_COUNT = 4
TREE_LEAF_FANOUT_MAX = 200
BARE_NETS_MAX = 1000
STARTED = time.time()


def say(text):
    print("measure [%5.0f s]: %s" % (time.time() - STARTED, text), flush=True)


def fail(text):
    say("FAIL " + text)
    sys.exit(1)


# one timer session on a level's layout
def session(args, level, def_file, spef, corner):
    log = os.path.join(args.out, "%s_%s.log" % (level, corner))
    environment = dict(os.environ, MEASURE_LEVEL=level, MEASURE_DEF=def_file, MEASURE_SPEF=spef, MEASURE_CORNER=corner)
    say("%s at the %s corner from %s (log %s)" % (level, corner, def_file, log))
    text = run_session(args.timer, "scripts/measure.tcl", environment, log, args.timeout, fail, done="measure: done")
    bare = sum(int(count) for count in re.findall(r"(\d+) nets have no parasitics", text))
    if spef != "estimate" and bare > BARE_NETS_MAX:
        fail("%d nets without parasitics in %s" % (bare, log))
    figures = {}
    for line in re.findall(r"^MEASURE (.*)$", text, re.M):
        words = line.split()
        figures.setdefault(words[0], []).append(words[1:])
    for key in ("die_um", "core_um", "area_um2", "pins", "widest_clock_leaf_net", "clock_tree_cells"):
        if key not in figures:
            fail("no %s figure in %s" % (key, log))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-def", default="build/lane/final.def")
    parser.add_argument("--top-def", default="build/top/final.def")
    parser.add_argument("--lane-spef", default="build/lane/final_%s.spef",
                        help="%%s takes the corner; 'estimate' takes wires from the placement")
    parser.add_argument("--top-spef", default="build/top/final_%s.spef")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # every input must exist
    inputs = [args.lane_def, args.top_def]
    for corner in ("slow", "fast"):
        inputs += [corner_file(path, corner) for path in (args.lane_spef, args.top_spef) if path != "estimate"]
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input %s" % ", ".join(missing))
    os.makedirs(args.out, exist_ok=True)
    sources = [describe(path) for path in inputs]
    for line in sources:
        say("input " + line)

    rows = []
    failures = []

    def row(level, item, measured, target, verdict):
        rows.append((level, item, measured, target, verdict))
        if verdict == "FAIL":
            failures.append("%s %s" % (level, item))

    figures = {}
    for level, def_file, spef in (("lane", args.lane_def, args.lane_spef), ("top", args.top_def, args.top_spef)):
        for corner in ("slow", "fast"):
            figures[(level, corner)] = session(args, level, def_file, corner_file(spef, corner), corner)

    # lane outline, utilization and pins
    lane = figures[("lane", "slow")]
    width, height = [float(value) for value in lane["core_um"][0]]
    cells, macros, blocks = [float(value) for value in lane["area_um2"][0]]
    utilization = (cells + macros) / (width * height)
    row("lane", "core", "%.1f x %.1f um" % (width, height), "%.1f x %.1f um, fixed at RTL freeze" % LANE_CORE_UM,
        "pass" if abs(width - LANE_CORE_UM[0]) <= OUTLINE_TOLERANCE_UM and abs(height - LANE_CORE_UM[1]) <= OUTLINE_TOLERANCE_UM else "FAIL")
    row("lane", "utilization", "%.1f%%" % (100 * utilization), "%.0f%% +- %.0f points" % (100 * LANE_UTILIZATION, 100 * UTILIZATION_TOLERANCE),
        "pass" if abs(utilization - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE else "FAIL")
    aspect = width / height
    row("lane", "aspect ratio", "%.3f" % aspect, "3:2 +- %.0f%%" % (100 * ASPECT_TOLERANCE),
        "pass" if abs(aspect / LANE_ASPECT - 1) <= ASPECT_TOLERANCE else "FAIL")
    sides = dict(zip(lane["pins"][0][0::2], [int(value) for value in lane["pins"][0][1::2]]))
    others = sum(count for side, count in sides.items() if side != "south")
    row("lane", "pin sides", " ".join("%s %d" % item for item in sides.items() if item[1]), "all on the south edge",
        "pass" if sides["south"] > 0 and others == 0 else "FAIL")

    # top outline, lanes in a row, channels and pins
    top = figures[("top", "slow")]
    die_width, die_height = [float(value) for value in top["die_um"][0]]
    core_width, core_height = [float(value) for value in top["core_um"][0]]
    cells, macros, blocks = [float(value) for value in top["area_um2"][0]]
    row("top", "die", "%.1f x %.1f um" % (die_width, die_height), "%.1f x %.1f um, fixed at RTL freeze" % TOP_DIE_UM,
        "pass" if abs(die_width - TOP_DIE_UM[0]) <= OUTLINE_TOLERANCE_UM and abs(die_height - TOP_DIE_UM[1]) <= OUTLINE_TOLERANCE_UM else "FAIL")
    row("top", "utilization of the core", "%.1f%% (%.0f x %.0f um)" % (100 * (cells + macros) / (core_width * core_height),
                                                                     core_width, core_height), "none in the plan", "note")
    lanes = sorted((float(words[1]), float(words[2]), float(words[3]), float(words[4]), words[0]) for words in top.get("lane", []))
    if len(lanes) != LANE_COUNT:
        fail("%d lanes found in the top, not %d" % (len(lanes), LANE_COUNT))
    in_row = len({round(item[1], 3) for item in lanes}) == 1
    north = die_height - max(item[3] for item in lanes)
    row("top", "lanes in a row at the north", "bottom edges at %s um, %.1f um below the die's north edge" % (
        " ".join("%.1f" % item[1] for item in lanes), north), "one row across the north", "pass" if in_row and north < 10.0 else "FAIL")
    channels = [lanes[index + 1][0] - lanes[index][2] for index in range(len(lanes) - 1)]
    row("top", "channels between lanes", " ".join("%.2f" % value for value in channels) + " um", "at most %.0f um (plan 10)" % CHANNEL_MAX_UM,
        "pass" if all(0 < value <= CHANNEL_MAX_UM for value in channels) else "FAIL")
    sides = dict(zip(top["pins"][0][0::2], [int(value) for value in top["pins"][0][1::2]]))
    others = sum(count for side, count in sides.items() if side != "south")
    row("top", "pin sides", " ".join("%s %d" % item for item in sides.items() if item[1]), "all on the south edge",
        "pass" if sides["south"] > 0 and others == 0 else "FAIL")

    # clock trees at both corners
    for (level, corner), values in sorted(figures.items()):
        widest = int(values["widest_clock_leaf_net"][0][0])
        tree_cells = int(values["clock_tree_cells"][0][0])
        if widest > TREE_LEAF_FANOUT_MAX or tree_cells == 0:
            row(level, "clock tree (%s)" % corner, "none: %d tree cells, a clock net with %d register loads" % (tree_cells, widest),
                "a built tree", "FAIL")
            continue
        for words in values.get("latency", []):
            clock, count, earliest, mean, latest = words
            row(level, "insertion delay %s (%s)" % (clock, corner), "%s to %s ps, mean %s ps, %s registers" % (earliest, latest, mean, count),
                "none in the plan", "note")
        for words in values.get("skew", []):
            check, clock, value = words
            row(level, "%s skew %s (%s)" % (check, clock, corner), "%s ps" % value, "none in the plan", "note")
        for words in values.get("lane_clock", []):
            row(level, "clock at %s (%s)" % (words[0], corner), "%s to %s ps" % (words[1], words[2]), "none in the plan", "note")

    # table of figures
    print()
    print("%-5s %-34s %-56s %-30s %s" % ("level", "figure", "measured", "target", "verdict"))
    for item in rows:
        print("%-5s %-34s %-56s %-30s %s" % item)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("inputs:\n" + "".join("  %s\n" % line for line in sources))
        for item in rows:
            handle.write("%-5s %-34s %-56s %-30s %s\n" % item)
    if failures:
        say("FAIL %d figures miss the plan: %s" % (len(failures), ", ".join(failures)))
        return 1
    say("pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
