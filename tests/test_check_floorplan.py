#!/usr/bin/env python3
"""The floorplan check must catch a macro in the notch, a pin on the wrong edge, a macro turned away and a cut scan chain."""

import argparse
import pathlib
import re
import subprocess
import sys

CHECKER = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "check_floorplan.py"


def run_checker(def_file, settings):
    result = subprocess.run([sys.executable, str(CHECKER), str(def_file), str(settings)],
                            capture_output=True, text=True)
    failed = set(re.findall(r"^FAIL  ([^:]+):", result.stdout, re.M))
    return result.returncode, failed, result.stdout


def die_notch(text):
    points = [(int(x), int(y)) for x, y in
              re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text).group(1))]
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    return xs[1], ys[1], xs[2], ys[2]


def macro_into_notch(text):
    """Move the first survivor memory to the middle of the notch."""
    x0, y0, x1, y1 = die_notch(text)
    pattern = re.compile(r"^(\s*- \S*u_surv_mem\S* \S+ \+ (?:FIXED|PLACED) )\(\s*-?\d+\s+-?\d+\s*\)", re.M)
    return pattern.sub(lambda m: f"{m.group(1)}( {(x0 + x1) // 2} {(y0 + y1) // 2} )", text, count=1)


def pin_off_edge(text):
    """Move coef_valid from the notch's edge to the south edge."""
    pattern = re.compile(r"(^\s*- coef_valid \+ NET.*?\+ (?:FIXED|PLACED) \(\s*)(-?\d+)\s+(-?\d+)", re.S | re.M)
    return pattern.sub(lambda m: f"{m.group(1)}{m.group(2)} 84", text, count=1)


def macro_turned_away(text):
    """Mirror the lane 0 survivor memory so that its pins face the die edge."""
    pattern = re.compile(r"^(\s*- gen_lane\\\[0\\\]\.\S*u_surv_mem\S* \S+ \+ (?:FIXED|PLACED) \([^)]*\) )(N|FN)\b", re.M)
    return pattern.sub(lambda m: m.group(1) + ("FN" if m.group(2) == "N" else "N"), text, count=1)


def chain_cut(text):
    """Take the scan input pin of one flop off its chain, which leaves the chain open."""
    pattern = re.compile(r"^(\s*- \S+ \(.*?)( \( \S+ SI \))", re.M)
    matches = list(pattern.finditer(text))
    if not matches:
        return text
    match = matches[len(matches) // 2]
    return text[:match.start(2)] + text[match.end(2):]


CASES = [
    ("macro in the notch", macro_into_notch, "notch"),
    ("pin off its edge", pin_off_edge, "pins"),
    ("macro turned away", macro_turned_away, "macro pins"),
    ("scan chain cut", chain_cut, "scan chains"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("settings", type=pathlib.Path)
    parser.add_argument("work", type=pathlib.Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    print(f"checking the placed layout {args.def_file}", flush=True)
    status, base_failed, _ = run_checker(args.def_file, args.settings)
    print(f"  exit {status}, failing checks: {sorted(base_failed) or 'none'}", flush=True)

    text = args.def_file.read_text()
    passed = failed = 0
    for name, mutate, check in CASES:
        bad = mutate(text)
        path = args.work / (name.replace(" ", "_") + ".def")
        path.write_text(bad)
        status, bad_failed, output = run_checker(path, args.settings)
        changed = bad != text
        ok = changed and check not in base_failed and check in bad_failed and status != 0
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {path} exit {status}, "
              f"'{check}' {'fails' if check in bad_failed else 'passes'} "
              f"({'edited' if changed else 'no edit made'})", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
            print(output)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
