#!/usr/bin/env python3
# ==============================================================================
# boundary_check.py : the threshold boundary lines alone, on three comparators
# ==============================================================================
"""Runs the boundary lines of the patched `limits` run without its other lines.

The patched `limits` run fails on the 1.0 comparator already at its older
t = 0 lines, and the bench prints only its first errors, so that run does not
show that the boundary lines themselves tell the releases apart. This check
writes a run that holds only those lines (boundary_lines of the patched case
generator, with its assertion that every boundary case occurs), and runs the
bench on it with three comparators:

    1.1           the patched RTL                       must pass
    1.0           the RTL of release 1.0                must fail
    integer_bits  the patched RTL with the fault patch  must fail
                  tests/cases/eco_integer_bits.patch

It prints one PASS or FAIL line per item and exits 1 on any failure.
--as-1-0 DIR runs another RTL folder in place of the 1.0 one; given the
patched RTL, the check must fail (make eco-boundary-fails).
"""

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def generate(src, out):
    """Writes the boundary-only run as out/cases/limits; exits if a case is missing."""
    sys.path.insert(0, os.path.join(src, "model"))
    import generate_cases as gc
    case = gc.Case("limits", 707, [
        "boundary lines of the patched limits run alone (eco/boundary_check.py):",
        "magnitudes 16t - 1, 16t and 16t + 1 (0 and 1 at t = 0) in both lanes and signs",
        "of both beams at t of 0, 106 (beam 0) or 149 (beam 1) and 255",
    ])
    case.add(0, "M", 1)
    # the lines run under kernel set 4, which the limits run loads first
    case.write(20, gc.update_frame(kernel=(4, gc.KERNELS[4])))
    end = gc.boundary_lines(case, case.ring_free)
    case.finish(end + 200)
    gc.boundary_cases(case)
    cases = os.path.join(out, "cases")
    shutil.rmtree(cases, ignore_errors=True)
    case.emit(cases)
    return cases


def integer_bits_rtl(src, out):
    """A copy of the patched RTL with the integer-bits fault applied."""
    copy = os.path.join(out, "integer_bits")
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(os.path.join(src, "rtl"), os.path.join(copy, "rtl"))
    with open(os.path.join(ROOT, "tests/cases/eco_integer_bits.patch")) as patch:
        subprocess.run(["patch", "-d", copy, "-p4", "--no-backup-if-mismatch"], stdin=patch,
                       check=True, stdout=subprocess.DEVNULL)
    return os.path.join(copy, "rtl")


def sram_model(out):
    """Run-time copy of the kit's fakeram_256x64 model with a plain write.

    The kit's model writes (wd_in) | (mem[addr_in]), so a word once written
    keeps its ones, and the kernel table then reads wrong sets. The copy
    writes wd_in, as the macro's datasheet behaviour and the sign-off bench
    do, and drops the specify block, which Verilator ignores.
    """
    kit = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/fakeram_256x64.v")
    with open(kit) as f:
        text = f.read()
    wrong = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if text.count(wrong) != 1:
        sys.exit("boundary check: the kit's fakeram_256x64 write is not the one this copy mends")
    text = text.replace(wrong, "mem[addr_in] <= (wd_in);")
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)
    copy = os.path.join(out, "fakeram_256x64.v")
    with open(copy, "w") as f:
        f.write(text)
    return copy


def build_bench(name, rtl, src, out):
    """Verilator build of the bench around one RTL folder; returns the binary."""
    folder = os.path.join(out, "obj_" + name)
    shutil.rmtree(folder, ignore_errors=True)
    kit_model = sram_model(out)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", folder, "--top-module", "kindula_ddc_tb", "-o", "bench",
               "-I" + os.path.join(src, "tb"), "-I" + rtl,
               os.path.join(ROOT, "tb/models/fakeram7_128x64.sv"), kit_model,
               os.path.join(ROOT, "eco/boundary_icg.sv")]
    command += sorted(glob.glob(os.path.join(rtl, "*.sv")))
    command += [os.path.join(src, "tb/kindula_ddc_tb.sv")]
    log = os.path.join(out, "build_%s.log" % name)
    with open(log, "w") as f:
        done = subprocess.run(command, stdout=f, stderr=subprocess.STDOUT)
    binary = os.path.join(folder, "bench")
    if done.returncode != 0 or not os.path.exists(binary):
        return None, log
    return binary, log


def run_bench(name, binary, cases, out):
    """Runs the boundary-only run; returns the verdict line and the log."""
    log = os.path.join(out, "run_%s.log" % name)
    with open(log, "w") as f:
        subprocess.run([binary, "+test=limits", "+case_dir=" + cases, "+period_ns=0.88888"],
                       stdout=f, stderr=subprocess.STDOUT, timeout=600)
    with open(log) as f:
        lines = f.read().splitlines()
    verdicts = [l for l in lines if l.startswith("BENCH PASS") or l.startswith("BENCH FAIL")]
    return (verdicts[-1] if verdicts else None), lines, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--src", default="build/eco/src", help="patched copy of the sources")
    parser.add_argument("--out", default="build/eco/boundary")
    parser.add_argument("--as-1-0", dest="as_1_0", default="rtl",
                        help="RTL folder that stands for release 1.0")
    arguments = parser.parse_args()
    src = os.path.abspath(arguments.src)
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    cases = generate(src, out)
    variants = [("1.1", os.path.join(src, "rtl"), "BENCH PASS"),
                ("1.0", os.path.abspath(arguments.as_1_0), "BENCH FAIL"),
                ("integer_bits", integer_bits_rtl(src, out), "BENCH FAIL")]
    failed = 0
    for name, rtl, wanted in variants:
        binary, build_log = build_bench(name, rtl, src, out)
        if binary is None:
            print("FAIL  %-13s the bench did not build (%s)" % (name, build_log))
            failed += 1
            continue
        verdict, lines, log = run_bench(name, binary, cases, out)
        errors = [l for l in lines if l.startswith("ERROR")]
        if verdict is None:
            print("FAIL  %-13s no BENCH verdict in %s" % (name, log))
            failed += 1
        elif not verdict.startswith(wanted):
            print("FAIL  %-13s %s, wanted %s (%s)" % (name, verdict, wanted, log))
            failed += 1
        else:
            print("PASS  %-13s %s, as wanted" % (name, verdict))
        for line in errors[:3]:
            print("        " + line)
        if len(errors) > 3:
            print("        ... %d ERROR lines in all" % len(errors))
    print("boundary check: %d of %d items failed" % (failed, len(variants)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
