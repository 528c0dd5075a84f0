#!/usr/bin/env python3
# Hand-off files of both levels, collected into one folder with their manifest
import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import time

STARTED = time.time()
DESIGNS = {"lane": "rsp_lane", "top": "rsp_top"}
VIEWS = ["gds", "lef", "liberty", "netlist", "spef", "sdc"]
COLUMNS = ["file", "level", "view", "corner", "mode", "bytes", "sha256", "release", "commit", "dirty", "run", "source"]


def say(text):
    print("handoff [%4.0f s]: %s" % (time.time() - STARTED, text), flush=True)


def fail(text):
    say("FAIL " + text)
    sys.exit(1)


def git(*words):
    result = subprocess.run(["git"] + list(words), capture_output=True, text=True)
    if result.returncode != 0:
        fail("git %s: %s" % (" ".join(words), result.stderr.strip()))
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# the name of a view in the hand-off folder
def handoff_name(level, view, corner, mode):
    design = DESIGNS[level]
    suffix = {"gds": ".gds", "lef": ".lef", "liberty": "_%s.lib" % corner, "netlist": ".v",
              "spef": "_%s.spef" % corner, "sdc": "_%s_%s.sdc" % (mode, corner)}[view]
    return os.path.join(design, design + suffix)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="name of the run that made the files")
    parser.add_argument("--release", default="-", help="release that the files belong to, or - for none")
    parser.add_argument("files", nargs="+", help="LEVEL:VIEW:CORNER:MODE:PATH, with - for no corner or mode")
    args = parser.parse_args()
    if not args.run.strip() or any(character in args.run for character in "\t\n"):
        fail("the run name must be one line of text without tabs")
    if not args.release.strip() or any(character in args.release for character in "\t\n "):
        fail("the release name must be one word")

    # parse the list and find every file
    entries = []
    for item in args.files:
        fields = item.split(":", 4)
        if len(fields) != 5 or fields[0] not in DESIGNS or fields[1] not in VIEWS:
            fail("cannot read the entry %s" % item)
        level, view, corner, mode, path = fields
        entries.append((level, view, corner if corner != "-" else "", mode if mode != "-" else "", path))
    missing = [entry[4] for entry in entries if not os.path.isfile(entry[4]) or os.path.getsize(entry[4]) == 0]
    if missing:
        fail("%d files missing or empty: %s" % (len(missing), ", ".join(missing)))
    names = [handoff_name(*entry[:4]) for entry in entries]
    if len(set(names)) != len(names):
        fail("two entries share a hand-off name")

    # commit of the tree, and whether it holds changes that are not committed
    commit = git("rev-parse", "HEAD").strip()
    changes = git("status", "--porcelain").splitlines()
    dirty = "yes" if changes else "no"
    say("release %s, commit %s, %s, run %s" % (args.release, commit,
                                               "%d changes not committed" % len(changes) if changes else "clean",
                                               args.run))

    # copy into a new folder, which replaces the old one only when complete
    staging = args.out.rstrip("/") + ".new"
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for (level, view, corner, mode, path), name in zip(entries, names):
        target = os.path.join(staging, name)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        size = os.path.getsize(target)
        if size != os.path.getsize(path):
            fail("%s changed while it was copied" % path)
        rows.append([name, level, view, corner or "-", mode or "-", str(size), sha256(target), args.release, commit,
                     dirty, args.run, path])
        say("%-36s %12d bytes from %s" % (name, size, path))

    # manifest, one row a file
    with open(os.path.join(staging, "MANIFEST.tsv"), "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    shutil.rmtree(args.out, ignore_errors=True)
    os.rename(staging, args.out)
    total = sum(int(row[5]) for row in rows)
    say("%d files, %.1f MB, in %s with MANIFEST.tsv" % (len(rows), total / 1e6, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
