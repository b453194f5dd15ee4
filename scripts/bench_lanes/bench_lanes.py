#!/usr/bin/env python3
# ==============================================================================
# bench_lanes.py  Testbench runs at other lane counts, RTL only
# ==============================================================================

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from rtl_bench import ROOT, Failure, build, figures, passed, run_bench  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, "design.json")))
    out = os.path.abspath(args.out)
    try:
        binary = build(design, design["bench"]["top"], design["bench"]["files"], out, ["WDS_LANES=%d" % args.lanes])
    except Failure as error:
        print("bench_lanes: LANES=%d %s" % (args.lanes, error))
        return 1

    # Runs
    failed = 0
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        code, text = run_bench(design, binary, plusargs, os.path.join(out, "run%02d.log" % index))
        good = passed(code, text)
        failed += not good
        print("%s LANES=%d %s %s" % ("PASS" if good else "FAIL", args.lanes, plusargs, figures(text)))
    print("bench_lanes: LANES=%d, %d of %d runs passed" % (args.lanes, len(design["bench"]["plusargs"]) - failed,
                                                         len(design["bench"]["plusargs"])))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
