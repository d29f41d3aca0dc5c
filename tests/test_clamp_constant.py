#!/usr/bin/env python3
"""Clamp constant of the RTL against the model and the bounds"""

import argparse
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
RTL_FILE = "dqe_last_search.v"
BOUNDS = ROOT / "model" / "bounds.py"

sys.path.insert(0, str(ROOT / "model"))

import dqe_model as model  # noqa: E402


def rtl_clamp(rtl):
    match = re.search(r"localparam\s+\[23:0\]\s+CLAMP_K\s*=\s*24'h([0-9A-Fa-f_]+)\s*;", rtl.read_text())
    return int(match.group(1).replace("_", ""), 16) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl", help="folder that holds the RTL, from the project's root unless absolute")
    args = parser.parse_args()
    rtl = ROOT / args.rtl / RTL_FILE
    if args.rtl != "rtl":
        print(f"reading {rtl}", flush=True)
    if not rtl.is_file():
        print(f"FAIL  RTL clamp: no file {rtl}")
        return 1

    clamp = rtl_clamp(rtl)
    if clamp is None:
        print(f"FAIL  RTL clamp: no CLAMP_K localparam in {rtl}")
        return 1
    print(f"RTL clamp K = {clamp:,} (0x{clamp:X}), model K = {model.CLAMP_K:,}", flush=True)
    failed = 0

    # Same constant as the one behind the expected results of the cases
    if clamp == model.CLAMP_K:
        print("PASS  RTL clamp equals the model's")
    else:
        print("FAIL  RTL clamp differs from the model's")
        failed += 1

    # Bounds with the RTL's constant
    result = subprocess.run([sys.executable, str(BOUNDS), "--clamp", str(clamp)], capture_output=True, text=True)
    print(result.stdout, end="", flush=True)
    if result.returncode == 0 and "bounds hold" in result.stdout:
        print("PASS  bounds hold with the RTL clamp")
    else:
        print(f"FAIL  bounds with the RTL clamp: exit {result.returncode}")
        print(result.stderr, end="")
        failed += 1

    print(f"{2 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
