"""Reading, writing and verdicts shared by the hand-off scripts"""

import gzip
import sys


def stop(message):
    """A run that cannot go on exits 2 and never passes."""
    print(f"ERROR  {message}")
    sys.exit(2)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            return handle.read()
    except OSError as error:
        stop(f"{path} cannot be read: {error}")


def read_lines(path):
    return read_text(path).splitlines()


def write_text(path, text, summary):
    with open(path, "w") as handle:
        handle.write(text)
    print(summary)


def verdict(failures, subject, detail):
    """Prints 'SUBJECT: PASS|FAIL, DETAIL' and exits 1 on a failure."""
    print(f"{subject}: {'FAIL' if failures else 'PASS'}, {detail}")
    sys.exit(1 if failures else 0)
