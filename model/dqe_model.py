# Bistort-DQE reference model

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dqe_format as fmt  # noqa: E402

EMAX = (1 << 18) - 1
CLAMP_K = 3_080_192
COST_BITS = 24
COST_MASK = (1 << COST_BITS) - 1
COMPARE_LIMIT = 1 << (COST_BITS - 1)
TRACKER_MASK = (1 << 32) - 1
BASE_MAX = 4095
M_MAX = 65535

ENTRY_GROUP_CODED = 96
ENTRY_GROUP_SKIPPED = 97
ENTRY_EMPTY = 98
ENTRY_PREFIX_X = 100
ENTRY_PREFIX_Y = 110

PRED0, PRED1, START, SKIP = range(4)
KIND_NAMES = ("pred0", "pred1", "start", "skip")


class BoundViolation(AssertionError):
    pass


def check(condition, message):
    if not condition:
        raise BoundViolation(message)


# Trellis structure

def next_state(state, parity):
    return ((state << 1) | parity) & 7


def predecessors(state):
    return (state >> 1, (state >> 1) | 4)


def quantizer(state):
    return state >> 2


# Block geometry and scan

class Geometry:
    def __init__(self, size):
        self.width = fmt.block_width(size)
        self.count = self.width * self.width
        self.groups_per_row = self.width // 4
        self.raster = [0] * self.count
        self.xy = [(0, 0)] * self.count
        for y in range(self.width):
            for x in range(self.width):
                n = self.scan_index(x, y)
                self.raster[n] = y * self.width + x
                self.xy[n] = (x, y)
        self.neighbors = []
        for n in range(self.count):
            x, y = self.xy[n]
            near = []
            for dx, dy in ((1, 0), (2, 0), (0, 1), (0, 2), (1, 1)):
                if x + dx < self.width and y + dy < self.width:
                    near.append(self.scan_index(x + dx, y + dy))
            self.neighbors.append(tuple(near))

    def scan_index(self, x, y):
        group = (y >> 2) * self.groups_per_row + (x >> 2)
        return 16 * group + (y & 3) * 4 + (x & 3)


_geometry_cache = {}


def geometry(size):
    if size not in _geometry_cache:
        _geometry_cache[size] = Geometry(size)
    return _geometry_cache[size]


# Candidate levels and distortion

def base_level(a, scale):
    return min((a * scale) >> 16, BASE_MAX)


def candidate_levels(b):
    k1 = b if b & 1 else b + 1
    k0 = b if not b & 1 else b + 1
    if k0 == 0:
        k0 = 2
    return k0, k1


def reconstruction_index(q, k):
    if q == 0:
        return 2 * k
    return 2 * k - 1 if k >= 1 else 0


def distortion(a, q, k, step):
    e = a - reconstruction_index(q, k) * step
    m = min(abs(e), M_MAX)
    return (m * m + 128) >> 8


def zero_distortion(a):
    return (a * a + 128) >> 8


# Rates

def class_entries(rates, rate_class):
    if len(rates) == fmt.IMAGE_WORDS:
        return fmt.class_slice(rates, rate_class)
    if len(rates) >= 120:
        return [value & 0xFFF for value in rates]
    raise ValueError("rates must be a 512-word image or a class slice of at least 120 entries")


def scale_rates(entries, lam):
    return [(entry * lam) >> 8 for entry in entries]


def remainder_rate(k, lam):
    if k < 2:
        return 0
    return ((2 * ((k - 1).bit_length() - 1) + 1) * lam) >> 3


def level_rate(scaled, lam, q, cl, k):
    return scaled[q * 48 + cl * 3 + min(k, 2)] + remainder_rate(k, lam)


def prefix_suffix(v):
    if v < 4:
        return v, 0
    top = v.bit_length() - 1
    return 2 * top + ((v >> (top - 1)) & 1), top - 1


def last_rate(scaled, lam, x, y):
    prefix_x, suffix_x = prefix_suffix(x)
    prefix_y, suffix_y = prefix_suffix(y)
    return (scaled[ENTRY_PREFIX_X + prefix_x] + scaled[ENTRY_PREFIX_Y + prefix_y]
            + (((suffix_x + suffix_y) * lam) >> 3))


# Edge costs

def edge_index(q, cl, parity):
    return (q << 5) | (cl << 1) | parity


class Position:
    """Path-independent data of one scan position."""

    def __init__(self, c, scale, step):
        self.coef = c
        self.a = abs(c)
        self.negative = c < 0
        self.b = base_level(self.a, scale)
        self.k0, self.k1 = candidate_levels(self.b)
        self.d0 = zero_distortion(self.a)
        self.z = min(self.d0, EMAX)
        self.dk0 = (distortion(self.a, 0, self.k0, step), distortion(self.a, 1, self.k0, step))
        self.dk1 = (distortion(self.a, 0, self.k1, step), distortion(self.a, 1, self.k1, step))


def even_choice_variant(rule, sum_zero, sum_even):
    """Zero choice of an even edge under a deliberately wrong rule."""
    if rule == "unclamped":
        return sum_zero <= sum_even
    if rule == "saturated above EMAX":
        return sum_zero <= sum_even or sum_even > EMAX
    zero_saturated, even_saturated = sum_zero >= EMAX, sum_even >= EMAX
    if rule == "even wins saturated ties" and zero_saturated and even_saturated:
        return False
    if rule == "zero saturated inverted" and zero_saturated and not even_saturated:
        return True
    if rule == "even saturated inverted" and even_saturated and not zero_saturated:
        return False
    return min(sum_zero, EMAX) <= min(sum_even, EMAX)


def edge_costs(pos, scaled, lam, flag, even_rule=None):
    """Return the 64 edge costs, the even-edge zero choices and the levels."""
    costs = [0] * 64
    zero = [False] * 64
    levels = [0] * 64
    for q in (0, 1):
        for cl in range(16):
            odd = min(pos.dk1[q] + level_rate(scaled, lam, q, cl, pos.k1) + flag, EMAX)
            costs[edge_index(q, cl, 1)] = odd
            levels[edge_index(q, cl, 1)] = pos.k1

            cost_zero = min(pos.d0 + level_rate(scaled, lam, q, cl, 0) + flag, EMAX)
            cost_even = min(pos.dk0[q] + level_rate(scaled, lam, q, cl, pos.k0) + flag, EMAX)
            index = edge_index(q, cl, 0)
            if even_rule is not None:
                sum_zero = pos.d0 + level_rate(scaled, lam, q, cl, 0) + flag
                sum_even = pos.dk0[q] + level_rate(scaled, lam, q, cl, pos.k0) + flag
                if even_choice_variant(even_rule, sum_zero, sum_even):
                    costs[index], zero[index], levels[index] = cost_zero, True, 0
                else:
                    costs[index], levels[index] = cost_even, pos.k0
            elif cost_zero <= cost_even:
                costs[index], zero[index], levels[index] = cost_zero, True, 0
            else:
                costs[index], levels[index] = cost_even, pos.k0
    return costs, zero, levels


# Compare

class CompareStats:
    def __init__(self):
        self.compares = 0
        self.largest = 0


def beats(wrapped_a, wrapped_b):
    return ((wrapped_a - wrapped_b) & COST_MASK) >> (COST_BITS - 1) & 1 == 1


def checked_beats(a, b, stats, where):
    """Compare two (wrapped, true) costs as the hardware does and check the window."""
    difference = abs(a[1] - b[1])
    stats.compares += 1
    stats.largest = max(stats.largest, difference)
    check(difference < COMPARE_LIMIT,
          f"{where}: compared costs {a[1]} and {b[1]} differ by {difference}, not below 2^23")
    check(a[0] == a[1] & COST_MASK and b[0] == b[1] & COST_MASK,
          f"{where}: wrapped cost does not match the true cost")
    wrapped = beats(a[0], b[0])
    check(wrapped == (a[1] < b[1]), f"{where}: wrapped decision differs from the true decision")
    return wrapped


def select(candidates, stats, where):
    """Pick the candidate that no earlier one equals or beats and no later one beats."""
    winners = []
    for i, mine in enumerate(candidates):
        wins = True
        for j, other in enumerate(candidates):
            if j < i and not checked_beats(mine, other, stats, where):
                wins = False
            if j > i and checked_beats(other, mine, stats, where):
                wins = False
        if wins:
            winners.append(i)
    check(len(winners) == 1, f"{where}: {len(winners)} winners")
    return winners[0]


def signed_cost(difference):
    difference &= COST_MASK
    return difference - (1 << COST_BITS) if difference >> (COST_BITS - 1) else difference


def wrapped_select(candidates):
    """Pick a winner on the 24-bit costs alone, with no window checks."""
    for i, mine in enumerate(candidates):
        if all(j == i or (j < i and beats(mine, other)) or (j > i and not beats(other, mine))
               for j, other in enumerate(candidates)):
            return i

    # Fall back to a running compare where the wrap breaks transitivity
    best = 0
    for i in range(1, len(candidates)):
        if beats(candidates[i], candidates[best]):
            best = i
    return best


# Deliberately wrong hardware, for checking that the test cases can see it
#
# A variant is a dict with any of these keys, and the model run with one keeps
# its 24-bit costs as the hardware would and drops the checks that such a fault
# would trip:
#   clamp            "off", "starts off" or "skips off"
#   clamp_k          K used both for the decision and for the clamped value
#   reference_shift  j, so the excess is measured against S(n+3+j, 0)
#   skip_reference   "entry", so a skip's excess is measured against S(16g+16, 0)
#   even_rule        "unclamped", "saturated above EMAX", "even wins saturated ties",
#                    "zero saturated inverted" or "even saturated inverted"

VARIANT_KEYS = ("clamp", "clamp_k", "reference_shift", "skip_reference", "even_rule")


# Forward pass, traceback and summary

class Candidate:
    def __init__(self, kind, true_cost, source=None, level=0, zero=False, raw=None, clamped=False,
                 wrapped=None):
        self.kind = kind
        self.true_cost = true_cost
        self.wrapped = true_cost & COST_MASK if wrapped is None else wrapped
        self.source = source
        self.level = level
        self.zero = zero
        self.raw = true_cost if raw is None else raw
        self.clamped = clamped


def run_block(header_fields, coefs, rates, variant=None):
    """Run one block and return its scan-order levels, summary word and trace."""
    if variant is not None:
        unknown = set(variant) - set(VARIANT_KEYS)
        if unknown:
            raise ValueError(f"unknown variant keys {sorted(unknown)}")
    faulty = variant is not None
    variant = variant or {}
    geo = geometry(header_fields["size"])
    count = geo.count
    if len(coefs) != count:
        raise ValueError(f"block of size {header_fields['size']} needs {count} coefficients")
    step = header_fields["step"]
    scale = header_fields["scale"]
    lam = header_fields["lambda"]
    scaled = scale_rates(class_entries(rates, header_fields["rate_class"]), lam)
    stats = CompareStats()

    # Prepare positions in scan order
    positions = []
    for n in range(count):
        positions.append(Position(coefs[geo.raster[n]], scale, step))
    zacc = [0] * count
    for n in range(count - 2, -1, -1):
        zacc[n] = zacc[n + 1] + positions[n + 1].z
    zero_run_total = zacc[0] + positions[0].z
    group_zero = [sum(p.z for p in positions[16 * g:16 * g + 16]) for g in range(count // 16)]
    empty_cost = zero_run_total + scaled[ENTRY_EMPTY]

    valid = [False] * 8
    wrapped = [0] * 8
    true = [0] * 8
    paths = [None] * 8
    entry = None
    state0_true = {}
    state0_wrapped = {}
    tracker = None
    tracker_at = {}
    records = [0] * count
    skip_bits = [0] * count
    steps = []

    for n in range(count - 1, -1, -1):
        pos = positions[n]
        group = n >> 4
        where = f"block tag {header_fields['tag']} position {n}"

        # Save the state costs on entry to the group
        if n & 15 == 15:
            entry = (valid[:], wrapped[:], true[:], paths[:])

        # Compute the 64 edge costs
        flag = scaled[ENTRY_GROUP_CODED] if (n & 15) == 15 and group > 0 else 0
        costs, zero, edge_levels = edge_costs(pos, scaled, lam, flag, variant.get("even_rule"))

        # Form the clamp reference
        if n <= count - 4:
            ref_true = tracker_at[n + 3]
            ref_wrapped = state0_wrapped[n + 3]
            if not faulty:
                check(ref_true == state0_true[n + 3], f"{where}: unwrapped tracker is not exact")
                check(ref_wrapped == ref_true & COST_MASK, f"{where}: reference wrap mismatch")
        else:
            ref_true = None

        def clamp(raw, kind=START):
            if faulty:
                return faulty_clamp(raw, kind)
            if ref_true is not None and raw > ref_true + CLAMP_K:
                limit = ref_true + CLAMP_K
                return Candidate(None, limit, raw=raw, clamped=True,
                                 wrapped=(ref_wrapped + CLAMP_K) & COST_MASK)
            return Candidate(None, raw)

        def faulty_clamp(raw, kind):
            switched_off = {"off": (START, SKIP), "starts off": (START,), "skips off": (SKIP,)}
            if ref_true is None or kind in switched_off.get(variant.get("clamp"), ()):
                return Candidate(None, raw)
            k = variant.get("clamp_k", CLAMP_K)
            measured = tracker_at[min(n + 3 + variant.get("reference_shift", 0), count - 1)]
            if kind == SKIP and variant.get("skip_reference") == "entry":
                measured = tracker_at[n + 16]
            if raw > measured + k:
                return Candidate(None, ref_true + k, raw=raw, clamped=True,
                                 wrapped=(ref_wrapped + k) & COST_MASK)
            return Candidate(None, raw)

        # Build the start and skip candidates
        starts = []
        rl = last_rate(scaled, lam, *geo.xy[n])
        for t, k in ((0, pos.k0), (1, pos.k1)):
            es = min(distortion(pos.a, 0, k, step) + level_rate(scaled, lam, 0, 0, k), EMAX)
            candidate = clamp(zacc[n] + rl + es)
            candidate.kind, candidate.level = START, k
            starts.append(candidate)
        skips = [None] * 8
        if n & 15 == 0 and group > 0:
            entry_valid, entry_wrapped, entry_true, entry_paths = entry
            for t in range(8):
                if entry_valid[t]:
                    entry_cost = entry_true[t]
                    if faulty:
                        # Rebuild the entry cost from the 24-bit costs as the hardware does
                        entry_cost = tracker_at[n + 16] + signed_cost(entry_wrapped[t] - entry_wrapped[0])
                    candidate = clamp(entry_cost + group_zero[group] + scaled[ENTRY_GROUP_SKIPPED], SKIP)
                    if not candidate.clamped:
                        raw_wrapped = (entry_wrapped[t] + group_zero[group]
                                       + scaled[ENTRY_GROUP_SKIPPED]) & COST_MASK
                        check(raw_wrapped == candidate.wrapped, f"{where}: skip wrap mismatch")
                    candidate.kind, candidate.source = SKIP, t
                    skips[t] = candidate

        # Classes of the paths held by the states
        classes = [0] * 8
        for s in range(8):
            if valid[s]:
                classes[s] = sum(min(paths[s][m], 3) for m in geo.neighbors[n])

        # Add, compare and select
        new_valid = [False] * 8
        new_wrapped = [0] * 8
        new_true = [0] * 8
        new_paths = [None] * 8
        record = pos.b | (int(pos.negative) << 12)
        winners = [None] * 8
        for t in range(8):
            candidates = []
            for kind, s in zip((PRED0, PRED1), predecessors(t)):
                if valid[s]:
                    index = edge_index(quantizer(s), classes[s], t & 1)
                    candidates.append(Candidate(kind, true[s] + costs[index], source=s,
                                                level=edge_levels[index], zero=zero[index],
                                                wrapped=(wrapped[s] + costs[index]) & COST_MASK))
            if t < 2:
                candidates.append(starts[t])
            if skips[t] is not None:
                candidates.append(skips[t])
            if not candidates:
                continue

            if faulty:
                choice = candidates[wrapped_select([c.wrapped for c in candidates])]
            else:
                choice = candidates[select([(c.wrapped, c.true_cost) for c in candidates],
                                           stats, f"{where} state {t}")]
                check(not choice.clamped, f"{where} state {t}: a clamped candidate wins")
            winners[t] = choice
            new_valid[t] = True
            new_wrapped[t] = choice.wrapped
            new_true[t] = choice.true_cost

            if choice.kind in (PRED0, PRED1):
                path = paths[choice.source][:]
                path[n] = choice.level
                record |= (choice.kind == PRED1) << (13 + 2 * t)
                record |= (t & 1 == 0 and choice.zero) << (14 + 2 * t)
            elif choice.kind == START:
                path = [0] * count
                path[n] = choice.level
                record |= 1 << (29 + t)
            else:
                path = entry[3][t][:]
                skip_bits[16 * group + t] = 1
            new_paths[t] = path

        valid, wrapped, true, paths = new_valid, new_wrapped, new_true, new_paths
        check(valid[0] and valid[1], f"{where}: state 0 or 1 invalid")
        if n <= count - 3:
            check(all(valid), f"{where}: not every state is valid")
        records[n] = record

        # Advance the unwrapped copy of S(n, 0)
        if tracker is None:
            tracker = wrapped[0]
        else:
            delta = (wrapped[0] - state0_wrapped[n + 1]) & COST_MASK
            if delta >> (COST_BITS - 1):
                delta -= 1 << COST_BITS
            tracker = (tracker + delta) & TRACKER_MASK
        tracker_at[n] = tracker
        state0_true[n] = true[0]
        state0_wrapped[n] = wrapped[0]

        steps.append({
            "position": n,
            "edges": costs,
            "edge_zero": zero,
            "classes": classes,
            "start_raw": [c.raw for c in starts],
            "start": [c.wrapped for c in starts],
            "start_clamped": [c.clamped for c in starts],
            "skip_raw": [c.raw if c else None for c in skips],
            "skip": [c.wrapped if c else None for c in skips],
            "skip_clamped": [bool(c and c.clamped) for c in skips],
            "winner": [c.kind if c else None for c in winners],
            "valid": valid[:],
            "costs": wrapped[:],
            "true_costs": true[:],
            "tracker": tracker,
        })

    # Merge the skip bits into the records
    for n in range(count):
        records[n] |= skip_bits[n] << 31
    for step_info in steps:
        step_info["record"] = records[step_info["position"]]

    # Choose the final state and the empty block
    if faulty:
        final = wrapped_select([wrapped[t] for t in range(8) if valid[t]])
    else:
        final = select([(wrapped[t], true[t]) for t in range(8) if valid[t]], stats,
                       f"block tag {header_fields['tag']} final state")
    final = [t for t in range(8) if valid[t]][final]
    best = true[final]
    if faulty:
        best = (tracker + signed_cost(wrapped[final] - wrapped[0])) & TRACKER_MASK
    is_empty = empty_cost < best

    # Follow the survivor records back
    magnitudes, last, skipped = traceback(records, positions, final, count, is_empty)
    if not is_empty:
        check(magnitudes == paths[final], "traceback differs from the survivor path")
    levels = [-k if positions[n].negative else k for n, k in enumerate(magnitudes)]

    coded = {n >> 4 for n in range(count) if magnitudes[n]}
    if not is_empty:
        coded.add(0)
    summary = {
        "tag": header_fields["tag"],
        "last": last,
        "empty": int(is_empty),
        "coded_groups": len(coded),
        "cost": (empty_cost if is_empty else best) & COST_MASK,
    }
    trace = {
        "steps": steps,
        "records": records,
        "scaled_rates": scaled,
        "final_state": final,
        "best_cost": best,
        "empty_cost": empty_cost,
        "empty": is_empty,
        "last": last,
        "skipped_groups": skipped,
        "summary": summary,
        "compares": stats.compares,
        "largest_difference": stats.largest,
    }
    return levels, fmt.pack_fields(fmt.SUMMARY_FIELDS, summary), trace


def traceback(records, positions, state, count, is_empty):
    """Rebuild the level magnitudes from the survivor records alone."""
    magnitudes = [0] * count
    skipped = []
    if is_empty:
        return magnitudes, 0, skipped
    n = 0
    while True:
        check(n < count, "traceback runs past the block without a start")
        record = records[n]
        b = record & 0xFFF
        k0, k1 = candidate_levels(b)
        if n & 15 == 0 and n > 0 and (records[n + state] >> 31) & 1:
            skipped.append(n >> 4)
            n += 16
            continue
        if state < 2 and (record >> (29 + state)) & 1:
            magnitudes[n] = k1 if state else k0
            return magnitudes, n, skipped
        if state & 1:
            magnitudes[n] = k1
        else:
            magnitudes[n] = 0 if (record >> (14 + 2 * state)) & 1 else k0
        pred = (record >> (13 + 2 * state)) & 1
        state = (state >> 1) | (pred << 2)
        n += 1


# Debug dump

def dump_trace(header, levels, summary_word, trace, out=sys.stdout):
    write = out.write
    write(f"header size={header['size']} rate_class={header['rate_class']} step={header['step']:03X} "
          f"scale={header['scale']:04X} lambda={header['lambda']:03X} tag={header['tag']:04X}\n")
    write("scaled rates " + " ".join(f"{r:04X}" for r in trace["scaled_rates"][:120]) + "\n")
    write("edge index = q*32 + class*2 + parity, zero mask bit set where the even edge codes zero\n")
    for step in trace["steps"]:
        n = step["position"]
        mask = sum(1 << t for t in range(8) if step["valid"][t])
        zero_mask = sum(1 << i for i in range(64) if step["edge_zero"][i])
        write(f"pos {n:03X} record {step['record']:08X} valid {mask:02X} tracker {step['tracker']:08X}\n")
        write("  cost " + " ".join(f"{c:06X}" for c in step["costs"]) + "\n")
        write("  win  " + " ".join(KIND_NAMES[k] if k is not None else "-" for k in step["winner"]) + "\n")
        write("  class " + " ".join(f"{c:X}" for c in step["classes"]) + "\n")
        write("  edge " + " ".join(f"{c:05X}" for c in step["edges"]) + f" zero {zero_mask:016X}\n")
        for t in (0, 1):
            clamp = " clamped" if step["start_clamped"][t] else ""
            write(f"  start{t} raw {step['start_raw'][t]:08X} in {step['start'][t]:06X}{clamp}\n")
        for t in range(8):
            if step["skip"][t] is not None:
                clamp = " clamped" if step["skip_clamped"][t] else ""
                write(f"  skip{t} raw {step['skip_raw'][t]:08X} in {step['skip'][t]:06X}{clamp}\n")
    write(f"final state {trace['final_state']} cost {trace['best_cost']:08X} "
          f"empty cost {trace['empty_cost']:08X} empty {int(trace['empty'])}\n")
    write(f"skipped groups {trace['skipped_groups']} last {trace['last']:03X}\n")
    for j in range(0, len(levels), 4):
        write(f"levels {j:03X} " + " ".join(f"{fmt.to_u16(v):04X}" for v in levels[j:j + 4]) + "\n")
    write(f"summary {summary_word:016X}\n")


def main():
    parser = argparse.ArgumentParser(description="Run one block of a test case through the model.")
    parser.add_argument("--case", required=True, help="case directory, e.g. tests/cases/workload")
    parser.add_argument("--block", type=int, default=0, help="block index within the case")
    parser.add_argument("--dump", action="store_true", help="print the full trace in hex")
    args = parser.parse_args()

    case = fmt.read_case(args.case)
    header, coefs = case["blocks"][args.block]
    rates = fmt.rates_for_block(case, args.block)
    levels, summary_word, trace = run_block(header, coefs, rates)
    if args.dump:
        dump_trace(header, levels, summary_word, trace)
    expected_levels = case["levels"][args.block]
    expected_summary = case["summaries"][args.block]
    same = levels == expected_levels and summary_word == expected_summary
    print(f"block {args.block}: summary {summary_word:016X}, "
          f"{'matches' if same else 'DIFFERS FROM'} the case files")
    return 0 if same else 1


if __name__ == "__main__":
    sys.exit(main())
