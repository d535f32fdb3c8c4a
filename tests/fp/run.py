#!/usr/bin/env python3
"""Generate the FP32 unit vectors, build the unit testbench in Verilator and run it."""

import argparse
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
SOURCES = [
    "rtl/hns_rsqrt_table.sv",
    "rtl/hns_recip_table.sv",
    "rtl/hns_fp_mul.sv",
    "rtl/hns_fp_add.sv",
    "rtl/hns_fp_half.sv",
    "rtl/hns_fp_twice.sv",
    "rtl/hns_fp_less.sv",
    "rtl/hns_rsqrt_seed.sv",
    "rtl/hns_recip_seed.sv",
    "tests/fp/hns_fp_tb.sv",
]


def run(command, **options):
    print("+", " ".join(command), flush=True)
    return subprocess.run(command, **options).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "fp"), help="build folder")
    parser.add_argument("--count", type=int, default=110000, help="random vectors per unit")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--units", default="mul,add,half,twice,less,rsqrt,recip")
    parser.add_argument("--break-unit", help="flip one expected result of this unit, so its check must fail")
    args = parser.parse_args()

    vectors = os.path.join(args.build, "vectors-broken" if args.break_unit else "vectors")
    generate = [sys.executable, os.path.join(ROOT, "tests", "fp", "gen_vectors.py"), "--out", vectors,
                "--count", str(args.count), "--seed", str(args.seed), "--units"] + args.units.split(",")
    if args.break_unit:
        generate += ["--break-unit", args.break_unit]
    if run(generate) != 0:
        print("vector generation failed")
        return 1

    binary_folder = os.path.join(args.build, "sim")
    build = ["verilator", "--binary", "--timing", "-Wall", "-Wno-DECLFILENAME",
             "--top-module", "hns_fp_tb", "--Mdir", binary_folder, "--build-jobs", "4", "-O2", "--timescale", "1ns/1ps"]
    build += [os.path.join(ROOT, source) for source in SOURCES]
    if run(build) != 0:
        print("testbench build failed")
        return 1

    result = subprocess.run([os.path.join(binary_folder, "Vhns_fp_tb"), "+vectors=" + vectors,
                             "+units=" + args.units], capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    sys.stdout.write(result.stderr)
    summary = [line for line in result.stdout.splitlines() if line.endswith(" failed") and " passed, " in line]
    if result.returncode != 0 or not summary or not summary[-1].endswith(" 0 failed"):
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
