#!/usr/bin/env python3
"""Floorplan check of release 2.0 against planted faults."""

import argparse
import pathlib
import re
import subprocess
import sys

CHECKER = pathlib.Path(__file__).resolve().parent.parent / "scripts" / "check_floorplan.py"

# Lane 1's macros where release 1.0 had them, as DEF lower-left corners in um
SOUTHWEST = {
    "u_surv_mem": (1.296, 2.160, "FN"),
    "u_coef_mem0": (27.648, 2.160, "FN"),
    "u_coef_mem1": (54.432, 2.160, "N"),
}
COMPONENT = re.compile(r"^(\s*-\s+)(\S+)(\s+)(\S+)(\s+\+\s+(?:FIXED|PLACED)\s+)"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)(\s+)(\w+)", re.M)


def run_checker(def_file, settings, reference, pending=()):
    command = [sys.executable, str(CHECKER), str(def_file), str(settings),
               "--pins-from", str(reference), "--regions", "--spares", *pending]
    result = subprocess.run(command, capture_output=True, text=True)
    # Items that the pending list excuses still print FAIL, and count as passing here
    failed = set(re.findall(r"^FAIL  ([^:]+):(?!.*\(listed in the pending list\)$)", result.stdout, re.M))
    return result.returncode, failed, result.stdout + result.stderr


def units_of(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def section_span(text, name):
    match = re.search(rf"^{name} \d+ ;.*?^END {name}", text, re.S | re.M)
    return match.span() if match else None


def lane1_macros_southwest(text):
    """Put lane 1's three macros back in the south-west corner and give the rate tables their slots."""
    units = units_of(text)
    span = section_span(text, "COMPONENTS")
    if span is None:
        return text
    found = {}
    for match in COMPONENT.finditer(text, *span):
        name = match.group(2).replace("\\", "")
        lane = re.match(r"^gen_lane\[1\]\.(?:\w+\.)*(u_surv_mem|u_coef_mem0|u_coef_mem1)\.u_macro$", name)
        rate = re.match(r"^(?:\w+\.)*(u_rate_mem[01])\.u_macro$", name)
        if lane or rate:
            found[(lane or rate).group(1)] = match
    if set(found) != set(SOUTHWEST) | {"u_rate_mem0", "u_rate_mem1"}:
        return text

    # Place lane 1 by the 1.0 corners
    # The rate tables stand in that corner in 2.0, so each takes the slot that a lane 1
    # memory of the same master leaves, which keeps the macros apart.
    moves = {kind: (round(x * units), round(y * units), orient) for kind, (x, y, orient) in SOUTHWEST.items()}
    for rate, slot in (("u_rate_mem0", "u_coef_mem0"), ("u_rate_mem1", "u_coef_mem1")):
        if found[rate].group(4) != found[slot].group(4):
            return text
        moves[rate] = (int(found[slot].group(6)), int(found[slot].group(7)), found[slot].group(9))

    # Edit from the end so that earlier offsets hold
    for kind, match in sorted(found.items(), key=lambda item: item[1].start(), reverse=True):
        x, y, orient = moves[kind]
        line = (match.group(1) + match.group(2) + match.group(3) + match.group(4) + match.group(5)
                + f"( {x} {y} )" + match.group(8) + orient)
        text = text[:match.start()] + line + text[match.end():]
    return text


def spare_input_floating(text):
    """Take input B of the first cluster's spare NAND off its tie net."""
    span = section_span(text, "NETS")
    if span is None:
        return text
    net = re.compile(r"^\s*-\s+(spare_\w+?_\d+)_low\b[^;]*;", re.M).search(text, *span)
    if net is None:
        return text
    pin = re.compile(rf"\(\s*{net.group(1)}_nand2x1\s+B\s*\)\s?").search(text, net.start(), net.end())
    if pin is None:
        return text
    return text[:pin.start()] + text[pin.end():]


def spare_cluster_removed(text):
    """Delete the first shared cluster's cells and their connections."""
    span = section_span(text, "COMPONENTS")
    if span is None:
        return text
    first = re.compile(r"^\s*-\s+(spare_shared_\d+)_tie\s", re.M).search(text, *span)
    if first is None:
        return text
    prefix = first.group(1)
    head, components, tail = text[:span[0]], text[span[0]:span[1]], text[span[1]:]
    components, removed = re.subn(rf"^\s*-\s+{prefix}_[a-z0-9]+\s[^;]*;\n", "", components, flags=re.M)
    components = re.sub(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) - removed} ;", components)
    tail = re.sub(rf"\(\s*{prefix}_[a-z0-9]+\s+\S+\s*\)\s?", "", tail)
    return head + components + tail


def pin_moved(text):
    """Slide coef_valid along the notch's edge by 0.288 um, so that it stays on its edge."""
    units = units_of(text)
    pattern = re.compile(r"(^\s*- coef_valid \+ NET.*?\+ (?:FIXED|PLACED) \(\s*)(-?\d+)(\s+-?\d+)", re.S | re.M)
    return pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + round(0.288 * units)}{m.group(3)}", text, count=1)


def lane1_named(output):
    """Whether each of lane 1's macros has a failing region line."""
    lines = re.findall(r"^FAIL  macro regions: (\S+)", output, re.M)
    return all(any(re.search(rf"gen_lane\[1\]\..*{kind}\.", line) for line in lines) for kind in SOUTHWEST)


# The removed cluster's flop leaves its chain open, and the chain check is the one that
# passes on the real layout and must fail here.
CASES = [
    ("lane 1 macros southwest", lane1_macros_southwest, "macro regions", lane1_named),
    ("spare input floating", spare_input_floating, "spare ties", None),
    ("spare cluster removed", spare_cluster_removed, "scan chains", None),
    ("pin moved", pin_moved, "pins kept", None),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("settings", type=pathlib.Path)
    parser.add_argument("reference", type=pathlib.Path, help="DEF whose pins the layout keeps")
    parser.add_argument("work", type=pathlib.Path)
    parser.add_argument("--pending", type=pathlib.Path, help="the project's own pending list, for the checker")
    parser.add_argument("--name", default="", help="the design's name in that list")
    args = parser.parse_args()
    pending = ("--pending", str(args.pending), "--name", args.name) if args.pending else ()
    args.work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Check the real layout
    print(f"checking the layout {args.def_file}", flush=True)
    status, base_failed, output = run_checker(args.def_file, args.settings, args.reference, pending)
    ok = status == 0 and not base_failed
    print(f"{'PASS' if ok else 'FAIL'}  real layout: exit {status}, failing checks: {sorted(base_failed) or 'none'}",
          flush=True)
    if ok:
        passed += 1
    else:
        failed += 1
        print("".join(line + "\n" for line in output.splitlines() if line.startswith("FAIL")), end="")

    # Check each planted fault
    text = args.def_file.read_text()
    for name, mutate, check, also in CASES:
        print(f"planting {name}", flush=True)
        bad = mutate(text)
        path = args.work / (name.replace(" ", "_") + ".def")
        path.write_text(bad)
        status, bad_failed, output = run_checker(path, args.settings, args.reference, pending)
        changed = bad != text
        ok = changed and check not in base_failed and check in bad_failed and status != 0
        if also is not None:
            ok = ok and also(output)
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {path} exit {status}, "
              f"'{check}' {'fails' if check in bad_failed else 'passes'} "
              f"({'edited' if changed else 'no edit made'}), failing checks {sorted(bad_failed)}", flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
            print(output)
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
