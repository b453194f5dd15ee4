# ==============================================================================
# rtl_bench.py  Verilator build and runs of a bench on RTL
# ==============================================================================

import os
import shlex
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


class Failure(Exception):
    pass


def run(command, log):
    with open(log, "w") as out:
        out.write(" ".join(shlex.quote(part) for part in command) + "\n")
        out.flush()
        return subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT).returncode


def core_period(design):
    return next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == design["bench"].get("clock", "core_clk"))

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

def models(out):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Failure("FLOW_HOME is not set, so the bank model cannot be found")
    bank_model = os.path.join(flow_home, "platforms", "asap7", "verilog", "fakeram_256x128.v")
    others = [os.path.join(ROOT, "rtl", "models", "fakeregfile_128x64.v"), os.path.join(ROOT, "tb", "wds_icg_model.sv")]
    missing = [path for path in [bank_model] + others if not os.path.isfile(path)]
    if missing:
        raise Failure("missing model " + " ".join(missing))

    # The platform's bank model ORs the write data into the old word; the
    # run-time copy writes it, as the macro does.
    text = open(bank_model).read()
    written = text.replace("mem[addr_in] <= (wd_in) | (mem[addr_in]);", "mem[addr_in] <= (wd_in);")
    if written == text:
        raise Failure("the write statement of %s was not found" % bank_model)
    copy = os.path.join(out, "fakeram_256x128.v")
    with open(copy, "w") as handle:
        handle.write(written)
    return [copy] + others

# ------------------------------------------------------------------------------
# Build and run
# ------------------------------------------------------------------------------

def build(design, top, bench_files, out, defines=()):
    os.makedirs(out, exist_ok=True)
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY="]
    command += ["-D" + define for define in defines]
    command += ["--Mdir", os.path.join(out, "obj"), "--binary", "--top-module", top, "-o", "bench",
                "--x-initial", "unique", "--x-assign", "unique", "-j", "4", "-Irtl", "-Itb"]
    command += models(out) + design["files"] + bench_files
    log = os.path.join(out, "build.log")
    if run(command, log) != 0:
        raise Failure("build failed, see %s" % log)
    return os.path.join(out, "obj", "bench")


def run_bench(design, binary, plusargs, log):
    # Runs at the stated core clock period, as the sign-off bench gives it
    command = ["timeout", str(4 * design["bench"]["seconds"]), binary, "+verilator+seed+1"] + plusargs.split() + \
              ["+period_ns=%g" % core_period(design)]
    code = run(command, log)
    return code, open(log).read()


def passed(code, text):
    return code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text


def figures(text):
    return " ".join(line.split(None, 1)[1] for line in text.splitlines() if line.startswith("FIGURE "))
