#!/usr/bin/env python3
# ==============================================================================
# listed_miss.py  Failing bench runs held to their pending row
# ==============================================================================

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from rtl_bench import ROOT, Failure, build, passed, run_bench  # noqa: E402

FAIL_LINE = re.compile(r"^BENCH FAIL (.*?)(?: \(test [^()]*\))?$", re.M)


def pending_reason(path, key):
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and fields[0] == key:
                return " ".join(fields[1].split()) if len(fields) > 1 else ""
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--key", required=True, help="row of the pending file that lists the miss")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--top", required=True)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--revision", nargs=4, action="append", required=True,
                        metavar=("NAME", "DESIGN", "BENCH", "CASES"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    reason = pending_reason(os.path.join(ROOT, args.pending), args.key)
    if not reason:
        print("listed_miss: FAIL  no row %s in %s" % (args.key, args.pending))
        return 1

    # Each revision's run fails, with a failure line that the row quotes
    open_runs = 0
    for name, design_file, bench, cases in args.revision:
        out = os.path.abspath(os.path.join(args.out, name))
        plusargs = "%s +cases=%s" % (args.plusargs, cases)
        try:
            design = json.load(open(os.path.join(ROOT, design_file)))
            binary = build(design, args.top, [bench], out)
            code, text = run_bench(design, binary, plusargs, os.path.join(out, "run.log"))
        except (Failure, OSError, KeyError, ValueError) as error:
            print("FAIL  %s %s: %s" % (name, args.plusargs, error))
            continue
        failures = [" ".join(line.split()) for line in FAIL_LINE.findall(text)]
        if passed(code, text):
            print("PASS  %s %s: the run passes, so the row %s must go" % (name, args.plusargs, args.key))
        elif code != 0 or len(failures) != 1:
            print("FAIL  %s %s: the run did not end on one BENCH FAIL (exit %d), see %s" %
                  (name, args.plusargs, code, os.path.join(out, "run.log")))
        elif not failures[0] or failures[0] not in reason:
            print("FAIL  %s %s: fails otherwise than listed: %s" % (name, args.plusargs, failures[0]))
        else:
            print("OPEN  %s %s: %s" % (name, args.plusargs, failures[0]))
            open_runs += 1

    if open_runs != len(args.revision):
        print("listed_miss: FAIL  %d of %d runs fail as the row %s lists" % (open_runs, len(args.revision), args.key))
        return 1
    print("listed_miss: OPEN  %s, every run fails as listed in %s" % (args.key, args.pending))
    return 0


if __name__ == "__main__":
    sys.exit(main())
