#!/usr/bin/env python3
# ==============================================================================
# bench_lanes.py  Testbench runs at other lane counts, RTL only
# ==============================================================================

import argparse
import json
import os
import shlex
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def run(command, log):
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(part) for part in command) + "\n")
        out.flush()
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, "design.json")))
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("bench_lanes: FLOW_HOME is not set, so the bank model cannot be found")
        return 1
    bank_model = os.path.join(flow_home, "platforms", "asap7", "verilog", "fakeram_256x128.v")
    models = [os.path.join(ROOT, "rtl", "models", "fakeregfile_128x64.v"), os.path.join(ROOT, "tb", "wds_icg_model.sv")]
    missing = [path for path in [bank_model] + models if not os.path.isfile(path)]
    if missing:
        print("bench_lanes: missing model " + " ".join(missing))
        return 1

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # The platform's bank model ORs the write data into the old word; the
    # run-time copy writes it, as the macro does.
    text = open(bank_model).read()
    written = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= (wd_in);")
    if written == text:
        print("bench_lanes: the write statement of %s was not found" % bank_model)
        return 1
    models.insert(0, os.path.join(out, "fakeram_256x128.v"))
    with open(models[0], "w") as copy:
        copy.write(written)

    # Build
    build = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "-DWDS_LANES=%d" % args.lanes, "--Mdir", os.path.join(out, "obj"), "--binary", "--top-module",
             design["bench"]["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
             "-j", "4", "-Irtl", "-Itb"]
    build += models + design["files"] + design["bench"]["files"]
    if run(build, os.path.join(out, "build.log")) != 0:
        print("bench_lanes: LANES=%d build failed, see %s" % (args.lanes, os.path.join(out, "build.log")))
        return 1

    # Runs, at the stated core clock period as the sign-off bench gives it
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == design["bench"].get("clock", "core_clk"))
    failed = 0
    for index, plusargs in enumerate(design["bench"]["plusargs"]):
        log = os.path.join(out, "run%02d.log" % index)
        command = ["timeout", str(4 * design["bench"]["seconds"]), os.path.join(out, "obj", "bench"),
                   "+verilator+seed+1"] + plusargs.split() + ["+period_ns=%g" % period]
        code = run(command, log)
        text = open(log).read()
        figures = " ".join(line.split(None, 1)[1] for line in text.splitlines() if line.startswith("FIGURE "))
        passed = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
        failed += not passed
        print("%s LANES=%d %s %s" % ("PASS" if passed else "FAIL", args.lanes, plusargs, figures))
    print("bench_lanes: LANES=%d, %d of %d runs passed" % (args.lanes, len(design["bench"]["plusargs"]) - failed,
                                                         len(design["bench"]["plusargs"])))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
