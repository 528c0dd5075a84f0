# Inputs of the measurement scripts
import hashlib
import os
import time


# an input with its date and content hash, so a figure names the file it came from
def describe(path):
    if not os.path.isfile(path):
        return "%s (missing)" % path
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
    return "%s (%s UTC, sha256 %s)" % (path, stamp, digest.hexdigest()[:12])


# a file of one corner, from a pattern that may hold %s for the corner
def corner_file(pattern, corner):
    return pattern % corner if "%s" in pattern else pattern
