# Trellis cost bounds

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dqe_model as model  # noqa: E402

COEF_MIN, COEF_MAX = -32768, 32767
SCALE_MAX = 65535
STEP_MAX = 4095
ENTRY_MAX = 4095
LAMBDA_MAX = 4095
MAX_WIDTH = 32
MAX_POSITIONS = MAX_WIDTH * MAX_WIDTH
STATES = 8


def bits(value):
    return max(1, value.bit_length())


# Transition table

def steps_to_reach_all(next_state):
    """Smallest k for which every state reaches every state in exactly k steps."""
    reach = [{s} for s in range(STATES)]
    for k in range(1, 4 * STATES):
        reach = [{next_state(t, p) for t in states for p in (0, 1)} for states in reach]
        if all(len(states) == STATES for states in reach):
            return k
    return None


def steps_from_start_pair(next_state):
    """Positions after the first until every state is valid, with 0 and 1 valid at N-1."""
    states = {0, 1}
    for j in range(STATES):
        if len(states) == STATES:
            return j
        states = {next_state(t, p) for t in states for p in (0, 1)} | {0, 1}
    return None


def predecessor_counts(next_state):
    counts = [0] * STATES
    for s in range(STATES):
        for p in (0, 1):
            counts[next_state(s, p)] += 1
    return counts


# Datapath ranges at the corners of the input box

def datapath_ranges():
    a_max = max(abs(COEF_MIN), COEF_MAX)
    b_max = model.base_level(a_max, SCALE_MAX)
    levels = {k for b in range(b_max + 1) for k in model.candidate_levels(b)} | {0}
    k_max = max(levels)
    r_max = max(model.reconstruction_index(q, k) for q in (0, 1) for k in levels)
    rstep_max = r_max * STEP_MAX
    m_max = min(max(a_max, rstep_max), model.M_MAX)
    d_max = (m_max * m_max + 128) >> 8
    rate_max = (ENTRY_MAX * LAMBDA_MAX) >> 8
    remainder_max = max(model.remainder_rate(k, LAMBDA_MAX) for k in levels)
    prefix_max = max(model.prefix_suffix(v)[0] for v in range(MAX_WIDTH))
    suffix_max = max(model.prefix_suffix(v)[1] for v in range(MAX_WIDTH))
    last_max = 2 * rate_max + ((2 * suffix_max * LAMBDA_MAX) >> 3)
    edge_sum_max = d_max + rate_max + remainder_max + rate_max
    zero_run_max = MAX_POSITIONS * model.EMAX
    return {
        "a": a_max, "b": b_max, "k": k_max, "r": r_max, "r*step": rstep_max,
        "D": d_max, "R": rate_max, "remainder": remainder_max, "prefix": prefix_max,
        "suffix": suffix_max, "RL": last_max, "edge sum before clamp": edge_sum_max,
        "E, Z, Es": model.EMAX, "zero-run sum": zero_run_max,
        "empty cost": zero_run_max + rate_max,
        "start candidate": (MAX_POSITIONS - 1) * model.EMAX + last_max + model.EMAX,
    }


# Compare window

def compare_window(ranges, k, clamp, ref_offset):
    emax = model.EMAX
    rmax = ranges["R"]
    rlmax = ranges["RL"]
    skip_drop = 16 * rmax
    spread = (k + 1) * emax + skip_drop + rlmax
    ordinary_excess = spread + ref_offset * emax
    low = skip_drop + rlmax + emax
    window = low + spread + clamp
    top_candidates = (ref_offset - 1) * emax + rlmax + emax
    return {
        "SK": skip_drop, "U": spread, "ordinary excess over ref": ordinary_excess,
        "window": window, "unclamped candidates near N-1": top_candidates,
    }


def main():
    parser = argparse.ArgumentParser(description="Recompute the trellis bounds and check the clamp.")
    parser.add_argument("--clamp", type=lambda text: int(text, 0), default=model.CLAMP_K,
                        help="clamp constant K (default %(default)s)")
    parser.add_argument("--ref-offset", type=int, default=3,
                        help="clamp reference S(n+offset, 0) (default %(default)s)")
    args = parser.parse_args()
    failures = []

    def verdict(name, ok, detail):
        print(f"  {'ok  ' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    # Check the transition table
    print("transition table")
    k = steps_to_reach_all(model.next_state)
    fill = steps_from_start_pair(model.next_state)
    counts = predecessor_counts(model.next_state)
    verdict("two predecessors a state", counts == [2] * STATES, f"counts {counts}")
    verdict("k, steps for every state to reach every state", k is not None and k <= args.ref_offset,
            f"k = {k}, clamp reference offset {args.ref_offset}")
    first_all_valid = fill
    verdict("all states valid where the clamp applies", fill is not None and fill < args.ref_offset + 1,
            f"all valid from N-1-{first_all_valid}, clamp from N-1-{args.ref_offset}")

    # Check the datapath widths
    print("datapath ranges")
    ranges = datapath_ranges()
    widths = {"a": 16, "b": 12, "k": 13, "r*step": 25, "D": 24, "R": 16, "remainder": 14,
              "RL": 18, "E, Z, Es": 18, "zero-run sum": 32, "empty cost": 32, "start candidate": 32}
    for name, value in ranges.items():
        if name in widths:
            verdict(name, bits(value) <= widths[name],
                    f"0 to {value:,}, {bits(value)} bits against {widths[name]}")
        else:
            print(f"       {name}: 0 to {value:,}, {bits(value)} bits")
    verdict("Rmax", ranges["R"] == 65_504, f"{ranges['R']:,}")

    # Check the compare window
    print("compare window")
    window = compare_window(ranges, k or 0, args.clamp, args.ref_offset)
    print(f"       EMAX = {model.EMAX:,}, Rmax = {ranges['R']:,}, RLmax = {ranges['RL']:,}")
    print(f"       SK = {window['SK']:,}, U = {window['U']:,}")
    excess = window["ordinary excess over ref"]
    verdict("K above every ordinary candidate", excess < args.clamp,
            f"largest excess {excess:,}, K = {args.clamp:,}")
    limit = model.COMPARE_LIMIT
    verdict("window below 2^23", window["window"] < limit,
            f"{window['window']:,}, factor {limit / window['window']:.3f} below {limit:,}")
    verdict("unclamped candidates near N-1 below 2^23", window["unclamped candidates near N-1"] < limit,
            f"{window['unclamped candidates near N-1']:,}")
    verdict("unwrapped trackers fit 32 bits", ranges["start candidate"] + args.clamp < 1 << 32,
            f"largest start candidate {ranges['start candidate']:,}")

    if failures:
        print(f"bounds FAILED: {', '.join(failures)}")
        return 1
    print("bounds hold")
    return 0


if __name__ == "__main__":
    sys.exit(main())
