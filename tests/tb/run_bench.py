#!/usr/bin/env python3
"""Bench runs from design.json"""

import argparse
import json
import pathlib
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--period-ns", default="0.909")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--only", default="", help="run only entries whose plusargs hold this text")
    parser.add_argument("--timeout", type=float, default=300.0)
    args = parser.parse_args()

    design = json.loads(pathlib.Path("design.json").read_text())
    logs = pathlib.Path(args.logs)
    logs.mkdir(parents=True, exist_ok=True)

    failed = 0
    total = 0.0
    for entry in design["bench"]["plusargs"]:
        if args.only and args.only not in entry:
            continue
        words = entry.split() + [f"+period_ns={args.period_ns}"]
        name = ",".join(word.lstrip("+") for word in entry.split())
        log = logs / (name.replace("/", "_") + ".log")
        print(f"run {entry}", flush=True)
        start = time.monotonic()
        try:
            result = subprocess.run([args.binary] + words, capture_output=True, text=True, timeout=args.timeout)
            output = result.stdout + result.stderr
        except subprocess.TimeoutExpired as expired:
            output = (expired.stdout or b"").decode() + "\nrun timed out\n"
        seconds = time.monotonic() - start
        total += seconds
        log.write_text(output)

        # Verilator's own closing lines start with "- "
        lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
        passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in output
        figures = [line for line in lines if line.startswith("FIGURE ")]
        first_error = next((line for line in lines if " ERROR " in line or "%Error" in line), "")
        failed += not passed
        verdict = "PASS" if passed else "FAIL"
        print(f"  {verdict} in {seconds:.1f} s {' '.join(figures)}", flush=True)
        if not passed:
            print(f"  first error: {first_error.strip()}", flush=True)
            print(f"  log: {log}", flush=True)
    print(f"{failed} runs failed, {total:.1f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
