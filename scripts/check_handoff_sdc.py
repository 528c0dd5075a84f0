#!/usr/bin/env python3
# Check of a hand-off SDC
import argparse
import os
import re
import sys
import time

from timer_session import run_session

STARTED = time.time()

# words that tie an SDC to the sign-off installation or to the session that wrote it
FORBIDDEN = [
    (re.compile(r"^\s*source\b", re.M), "sources a file"),
    (re.compile(r"at_mean_arrival|mean_clock_arrival"), "calls the mean-arrival procedure"),
    (re.compile(r"-reference_pin\b"), "has a -reference_pin"),
    (re.compile(r"/opt/signoff"), "names the sign-off installation"),
    (re.compile(r"clock_tree_built|SIGNOFF_MODE|\$::env|\$env\("), "reads a variable of the writing session"),
]
DELAY = re.compile(r"^set_(input|output)_delay (\S+) .*-clock \[get_clocks \{[^{}]+\}\]", re.M)

# cells without a timing view, which the netlist holds for the layout only
PHYSICAL_ONLY = re.compile(r"module (FILLER\w*|DECAP\w*|TAPCELL\w*) not found")
UNCONSTRAINED = re.compile(r"^Warning: There (?:are|is) \d+ unconstrained endpoints?\.$")


def say(text):
    print("handoff sdc [%4.0f s]: %s" % (time.time() - STARTED, text), flush=True)


def fail(text):
    say("FAIL " + text)
    sys.exit(1)


# warnings and errors after the libraries, whose own remarks are the kit's
def remarks(log):
    after = log[log.index("readback: libraries read"):]
    return [line for line in after.splitlines() if re.match(r"(Warning|Error)\b", line)]


# endpoints that check_setup lists as unconstrained
def unconstrained(log):
    names = set()
    listing = False
    for line in log.splitlines():
        if UNCONSTRAINED.match(line):
            listing = True
        elif listing and line.startswith("  "):
            names.add(line.strip())
        else:
            listing = False
    counted = sum(int(count) for count in re.findall(r"^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$",
                                                     log, re.M))
    if counted != len(names):
        fail("check_setup counts %d unconstrained endpoints but lists %d" % (counted, len(names)))
    return names


# one timer session: read the Liberty views, link the netlist, read an SDC and check it
def session(args, sdc, log_path):
    environment = dict(os.environ, READBACK_LEVEL=args.level, READBACK_CORNER=args.corner, READBACK_SDC=sdc,
                       READBACK_NETLIST=args.netlist, READBACK_LANE_VIEW=args.lane_view, SIGNOFF_MODE=args.mode)
    say("reading %s with %s (log %s)" % (sdc, args.netlist, log_path))
    log = run_session(args.timer, "scripts/handoff_sdc_read.tcl", environment, log_path, args.timeout, fail)
    if not re.search(r"^readback: done$", log, re.M):
        fail("the read-back did not finish: see %s" % log_path)
    return log, unconstrained(log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--level", choices=["lane", "top"], required=True)
    parser.add_argument("--mode", choices=["func", "shift"], required=True)
    parser.add_argument("--constraints", required=True, help="the SDC that the hand-off file was written from")
    parser.add_argument("--corner", choices=["slow", "fast"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lane-view", required=True, help="the lane's Liberty view of the corner, for the top")
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in OpenSTA")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    inputs = [args.sdc, args.constraints, args.netlist] + ([args.lane_view] if args.level == "top" else [])
    missing = [path for path in inputs if not os.path.isfile(path)]
    if missing:
        fail("missing input %s" % ", ".join(missing))

    # the file alone: no sign-off procedure, no reference pin, every port delay a number with its clock
    with open(args.sdc) as handle:
        text = handle.read()
    faults = []
    for pattern, reason in FORBIDDEN:
        found = pattern.search(text)
        if found:
            line = text.count("\n", 0, found.start()) + 1
            faults.append("%s (line %d)" % (reason, line))
    delays = DELAY.findall(text)
    commands = len(re.findall(r"^set_(?:input|output)_delay ", text, re.M))
    if commands != len(delays):
        faults.append("%d of %d port delays lack a clock or a leading value" % (commands - len(delays), commands))
    bad_values = [value for _, value in delays if not re.fullmatch(r"-?\d+(\.\d+)?", value)]
    if bad_values:
        faults.append("%d port delays are not plain numbers, such as %s" % (len(bad_values), bad_values[0]))
    inputs_count = sum(1 for direction, _ in delays if direction == "input")
    outputs_count = len(delays) - inputs_count
    if not inputs_count or not outputs_count:
        faults.append("%d input and %d output delays" % (inputs_count, outputs_count))
    if faults:
        fail("%s: %s" % (args.sdc, "; ".join(faults)))
    say("%s stands alone: %d input and %d output delays, each a number with its clock" %
        (args.sdc, inputs_count, outputs_count))

    # read the hand-off file, then the constraints it came from, each in a fresh timer session
    # After the libraries, only black boxes for cells without a timing view and unconstrained endpoints may
    # be reported.
    results = {}
    reference_log = re.sub(r"(\.log)?$", "_reference.log", args.log, count=1)
    for label, sdc, log_path in (("hand-off", args.sdc, args.log), ("source", args.constraints, reference_log)):
        log, endpoints = session(args, sdc, log_path)
        unexpected = [line for line in remarks(log) if not (PHYSICAL_ONLY.search(line) or UNCONSTRAINED.match(line))]
        if unexpected:
            for line in unexpected[:10]:
                print("  " + line)
            fail("%d warnings or errors while reading the netlist and the %s SDC: see %s" %
                 (len(unexpected), label, log_path))
        clocks = re.search(r"^readback: constraints read, (\d+) clocks$", log, re.M)
        if not clocks or int(clocks.group(1)) == 0:
            fail("no clock read from the %s SDC: see %s" % (label, log_path))
        results[label] = (log, endpoints)
    handoff = results["hand-off"]
    reference = results["source"]

    # every endpoint that the source constraints time, the hand-off file times too
    # OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so in shift mode the
    # registers behind the top's gates stay unclocked under both files.
    left_out = sorted(handoff[1] - reference[1])
    if left_out:
        fail("%d endpoints unconstrained by the hand-off SDC but not by %s, such as %s" %
             (len(left_out), args.constraints, ", ".join(left_out[:5])))
    say("pass: no warning from the SDC or from check_setup; %d unconstrained endpoints, against %d under %s; "
        "%d kinds of cell without a timing view left as black boxes" %
        (len(handoff[1]), len(reference[1]), args.constraints,
         len([line for line in remarks(handoff[0]) if PHYSICAL_ONLY.search(line)])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
