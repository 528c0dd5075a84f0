"""One timer session of the project's scripts, with its log and time limit."""
import shlex
import subprocess


def run_session(timer, script, environment, log, timeout, fail, done=None):
    """Run the timer command TIMER on SCRIPT with ENVIRONMENT, its output in LOG, and return the log's text.

    Calls FAIL (which does not return) on a time-out, a nonzero exit, or, when DONE is given, a log without
    that text.
    """
    with open(log, "w") as handle:
        try:
            result = subprocess.run(shlex.split(timer) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                    env=environment, timeout=timeout)
        except subprocess.TimeoutExpired:
            fail("time-out after %d s: see %s" % (timeout, log))
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or (done is not None and done not in text):
        print(text[-2000:])
        fail("timer exit %d: see %s" % (result.returncode, log))
    return text
