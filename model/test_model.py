# Reference model tests

import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dqe_format as fmt  # noqa: E402
import dqe_model as model  # noqa: E402
import gen_cases  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = ("workload", "mixed", "directed", "rates_switch", "random")
EMAX = 262_143
NODE_LIMIT = 3_000_000


class Failure(Exception):
    pass


class Results:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def expect(self, condition, message):
        self.checks += 1
        if not condition:
            self.failures.append(message)
            if len(self.failures) <= 20:
                print(f"    FAIL {message}")


# Independent cost function
#
# Keep this apart from the model's helpers so that the search below shares no
# code with the trellis.

class Block:
    def __init__(self, header, coefs, entries):
        self.width = 4 << header["size"]
        self.count = self.width ** 2
        self.step = header["step"]
        self.scale = header["scale"]
        self.lam = header["lambda"]
        self.rate = [(entry & 0xFFF) * self.lam // 256 for entry in entries]
        groups_per_row = self.width // 4
        self.x = [0] * self.count
        self.y = [0] * self.count
        where = {}
        for n in range(self.count):
            group, inner = divmod(n, 16)
            self.x[n] = (group % groups_per_row) * 4 + inner % 4
            self.y[n] = (group // groups_per_row) * 4 + inner // 4
            where[(self.x[n], self.y[n])] = n
        self.coef = [coefs[self.y[n] * self.width + self.x[n]] for n in range(self.count)]
        self.near = [[where[(self.x[n] + dx, self.y[n] + dy)]
                      for dx, dy in ((1, 0), (2, 0), (0, 1), (0, 2), (1, 1))
                      if (self.x[n] + dx, self.y[n] + dy) in where] for n in range(self.count)]
        self.magnitude = [abs(c) for c in self.coef]
        self.options = []
        for a in self.magnitude:
            base = a * self.scale // 65536
            if base > 4095:
                base = 4095
            odd = base if base % 2 == 1 else base + 1
            even = base if base % 2 == 0 else base + 1
            self.options.append((even if even > 0 else 2, odd))
        self.zero_term = [min((a * a + 128) // 256, EMAX) for a in self.magnitude]

    def distortion(self, n, quant, level):
        if level == 0:
            recon = 0
        else:
            recon = (2 * level - quant) * self.step
        error = min(abs(self.magnitude[n] - recon), 65535)
        return (error * error + 128) // 256

    def level_bits(self, level):
        if level < 2:
            return 0
        log = 0
        while (2 << log) <= level - 1:
            log += 1
        return (2 * log + 1) * self.lam // 8

    def level_cost(self, n, quant, context, level, flag):
        bucket = level if level < 2 else 2
        total = (self.distortion(n, quant, level) + self.rate[48 * quant + 3 * context + bucket]
                 + self.level_bits(level) + flag)
        return total if total < EMAX else EMAX

    def coordinate_code(self, v):
        if v < 4:
            return v, 0
        top = 0
        while (2 << top) <= v:
            top += 1
        return 2 * top + (v >> (top - 1)) % 2, top - 1

    def last_cost(self, n):
        prefix_x, suffix_x = self.coordinate_code(self.x[n])
        prefix_y, suffix_y = self.coordinate_code(self.y[n])
        return self.rate[100 + prefix_x] + self.rate[110 + prefix_y] + (suffix_x + suffix_y) * self.lam // 8

    def context(self, levels, n):
        return sum(min(levels[m], 3) for m in self.near[n])

    def group_flag(self, n):
        return self.rate[96] if n % 16 == 15 and n >= 16 else 0

    def empty_cost(self):
        return sum(self.zero_term) + self.rate[98]

    def path_cost(self, levels, skipped):
        """Cost of one path given its level magnitudes and the groups it skips."""
        nonzero = [n for n in range(self.count) if levels[n]]
        if not nonzero:
            return self.empty_cost()
        last = nonzero[-1]
        first = levels[last]
        if first not in self.options[last]:
            raise Failure(f"level {first} at the last position {last} is not a candidate")
        cost = sum(self.zero_term[last + 1:]) + self.last_cost(last)
        bucket = first if first < 2 else 2
        cost += min(self.distortion(last, 0, first) + self.rate[bucket] + self.level_bits(first), EMAX)
        state = first % 2
        n = last - 1
        while n >= 0:
            group = n // 16
            if group in skipped:
                if n != 16 * group + 15 or group == 0 or any(levels[16 * group:16 * group + 16]):
                    raise Failure(f"group {group} cannot be skipped")
                cost += sum(self.zero_term[16 * group:16 * group + 16]) + self.rate[97]
                n -= 16
                continue
            level = levels[n]
            if level and level not in self.options[n]:
                raise Failure(f"level {level} at position {n} is not a candidate")
            quant = 1 if state >= 4 else 0
            cost += self.level_cost(n, quant, self.context(levels, n), level, self.group_flag(n))
            state = (2 * state + level % 2) % 8
            n -= 1
        return cost


def exhaustive_minimum(block):
    """Smallest cost of any path at or below the empty cost, by branch and bound.

    Returns None when every path costs more than the empty block.
    """
    count = block.count
    cheapest = []
    for n in range(count):
        cheapest.append(min(block.level_cost(n, quant, context, level, 0)
                            for quant in (0, 1) for context in range(16)
                            for level in (0,) + block.options[n]))
    below = [0] * (count // 16 + 1)
    for group in range(count // 16):
        coded = sum(cheapest[16 * group:16 * group + 16])
        skip = sum(block.zero_term[16 * group:16 * group + 16]) + block.rate[97]
        below[group + 1] = below[group] + (coded if group == 0 else min(coded, skip))

    def lower_bound(n):
        if n < 0:
            return 0
        group = n // 16
        inside = sum(cheapest[16 * group:n + 1])
        if n % 16 == 15 and group > 0:
            inside = min(inside, below[group + 1] - below[group])
        return inside + below[group]

    # Paths dearer than the empty block cannot be chosen, so they bound the search
    best = [block.empty_cost() + 1]
    nodes = [0]
    levels = [0] * count

    def descend(n, state, cost):
        nodes[0] += 1
        if nodes[0] > NODE_LIMIT:
            raise Failure("exhaustive search exceeded its node limit")
        if n < 0:
            best[0] = min(best[0], cost)
            return
        group = n // 16
        choices = []
        if n % 16 == 15 and group > 0:
            skip = sum(block.zero_term[16 * group:16 * group + 16]) + block.rate[97]
            choices.append((skip, None))
        quant = 1 if state >= 4 else 0
        context = block.context(levels, n)
        for level in (0,) + block.options[n]:
            choices.append((block.level_cost(n, quant, context, level, block.group_flag(n)), level))
        choices.sort(key=lambda item: item[0])
        for step_cost, level in choices:
            if level is None:
                if cost + step_cost + lower_bound(16 * group - 1) < best[0]:
                    descend(16 * group - 1, state, cost + step_cost)
                continue
            if cost + step_cost + lower_bound(n - 1) >= best[0]:
                continue
            levels[n] = level
            descend(n - 1, (2 * state + level % 2) % 8, cost + step_cost)
            levels[n] = 0

    # Try the most promising last positions first
    starts = []
    for last in range(count):
        above = sum(block.zero_term[last + 1:]) + block.last_cost(last)
        for first in block.options[last]:
            bucket = first if first < 2 else 2
            start = above + min(block.distortion(last, 0, first) + block.rate[bucket]
                                + block.level_bits(first), EMAX)
            starts.append((start + lower_bound(last - 1), start, last, first))
    starts.sort()
    for estimate, start, last, first in starts:
        if estimate >= best[0]:
            break
        levels[last] = first
        descend(last - 1, first % 2, start)
        levels[last] = 0
    found = best[0] if best[0] <= block.empty_cost() else None
    return found, nodes[0]


def summary_rule(levels, summary):
    """Summary fields that follow from the levels alone."""
    nonzero = [n for n, level in enumerate(levels) if level]
    groups = {n // 16 for n in nonzero}
    if nonzero:
        groups.add(0)
    return {"last": nonzero[-1] if nonzero else 0, "empty": int(not nonzero),
            "coded_groups": len(groups), "tag": summary["tag"]}


# Hand-computed pieces

def test_pieces(results):
    expect = results.expect

    # Distortion rounding
    expect(model.zero_distortion(100) == 39, "D0(100) = (10000 + 128) >> 8 = 39")
    expect(model.zero_distortion(11) == 0, "D0(11) = 249 >> 8 = 0")
    expect(model.zero_distortion(12) == 1, "D0(12) = 272 >> 8 = 1")
    expect(model.zero_distortion(32768) == 4_194_304, "D0(32768) = 2^22")
    expect(model.distortion(130, 1, 1, 100) == 4, "q1 k1 step 100 a 130: e 30, 1028 >> 8 = 4")
    expect(model.distortion(130, 0, 1, 100) == 19, "q0 k1 step 100 a 130: e -70, 5028 >> 8 = 19")
    expect(model.distortion(0, 0, 4096, 4095) == 16_776_704, "saturated m = 65535 gives 16,776,704")
    expect(model.distortion(50, 1, 0, 7) == model.zero_distortion(50), "zero level in q1 is D0")

    # Candidate levels
    for b, pair in ((0, (2, 1)), (1, (2, 1)), (2, (2, 3)), (5, (6, 5)), (4095, (4096, 4095))):
        expect(model.candidate_levels(b) == pair, f"candidates of b = {b} are {pair}")
    expect(model.base_level(32768, 65535) == 4095, "base level saturates at 4095")
    expect(model.base_level(1000, 327) == 4, "base level (1000 * 327) >> 16 = 4")

    # Rate scaling
    expect(model.scale_rates([4095, 100, 3, 7], 4095) == [65504, 1599, 47, 111], "scaling by 4095")
    expect(model.scale_rates([100, 3, 7], 256) == [100, 3, 7], "scaling by 256 is the identity")
    expect(model.scale_rates([3, 7], 37) == [0, 1], "scaling truncates: 111 >> 8 = 0, 259 >> 8 = 1")
    for k, lam, value in ((0, 4095, 0), (1, 4095, 0), (2, 8, 1), (3, 8, 3), (4, 8, 3), (5, 8, 5),
                          (4096, 4095, 11773)):
        expect(model.remainder_rate(k, lam) == value, f"remainder term of k = {k}, lambda {lam} is {value}")

    # Prefix and suffix of the last position
    table = {0: (0, 0), 1: (1, 0), 3: (3, 0), 4: (4, 1), 5: (4, 1), 6: (5, 1), 7: (5, 1), 8: (6, 2),
             11: (6, 2), 12: (7, 2), 15: (7, 2), 16: (8, 3), 23: (8, 3), 24: (9, 3), 31: (9, 3)}
    for v, pair in table.items():
        expect(model.prefix_suffix(v) == pair, f"prefix and suffix of {v} are {pair}")
    scaled = [0] * 128
    scaled[100 + 7] = 50
    scaled[110 + 4] = 9
    expect(model.last_rate(scaled, 100, 12, 5) == 50 + 9 + (3 * 100 >> 3), "RL at (12, 5)")

    # Scan order of 8x8
    raster = [0, 1, 2, 3, 8, 9, 10, 11, 16, 17, 18, 19, 24, 25, 26, 27,
              4, 5, 6, 7, 12, 13, 14, 15, 20, 21, 22, 23, 28, 29, 30, 31,
              32, 33, 34, 35, 40, 41, 42, 43, 48, 49, 50, 51, 56, 57, 58, 59,
              36, 37, 38, 39, 44, 45, 46, 47, 52, 53, 54, 55, 60, 61, 62, 63]
    expect(model.geometry(1).raster == raster, "8x8 scan order")
    expect(model.geometry(1).neighbors[15] == (28, 29, 35, 39, 48), "neighbors of (3, 3) in 8x8")
    expect(model.geometry(1).neighbors[63] == (), "(7, 7) has no neighbors")
    far = max(m - n for n in range(1024) for m in model.geometry(3).neighbors[n])
    expect(far == 129, f"largest neighbor distance at 32x32 is 129 (got {far})")

    # Transition table
    table = [(0, 1), (2, 3), (4, 5), (6, 7), (0, 1), (2, 3), (4, 5), (6, 7)]
    expect([(model.next_state(s, 0), model.next_state(s, 1)) for s in range(8)] == table,
           "next-state table")
    expect([model.predecessors(t) for t in range(8)] ==
           [(0, 4), (0, 4), (1, 5), (1, 5), (2, 6), (2, 6), (3, 7), (3, 7)], "predecessor table")
    expect([model.quantizer(s) for s in range(8)] == [0, 0, 0, 0, 1, 1, 1, 1], "quantizer table")

    # Wrapped compare and its window check
    expect(model.beats(0xFFFFFF, 0x000001), "0xFFFFFF beats 0x000001 after the wrap")
    expect(not model.beats(0x000001, 0xFFFFFF), "0x000001 does not beat 0xFFFFFF")
    expect(not model.beats(5, 5), "equal costs do not beat")
    try:
        model.checked_beats((0, 0), ((1 << 23) & 0xFFFFFF, 1 << 23), model.CompareStats(), "test")
        raised = False
    except model.BoundViolation:
        raised = True
    expect(raised, "a compare of costs 2^23 apart stops the model")

    # Header, summary and rate image layouts
    header = {"size": 3, "rate_class": 5, "step": 0xABC, "scale": 0x1234, "lambda": 0xFED, "tag": 0xBEEF}
    word = fmt.header_beat(header)
    expect(word == (3 | 5 << 2 | 0xABC << 5 | 0x1234 << 17 | 0xFED << 33 | 0xBEEF << 45), "header bits")
    summary = {"tag": 0x1234, "last": 0x3FF, "empty": 0, "coded_groups": 64, "cost": 0xABCDEF}
    expect(fmt.pack_fields(fmt.SUMMARY_FIELDS, summary) ==
           (0x1234 | 0x3FF << 16 | 64 << 27 | 0xABCDEF << 34), "summary bits")
    entries = [[(c << 8) | e for e in range(128)] for c in range(8)]
    image = fmt.rate_image(entries)
    expect((image[256 + 64 + 24] >> 16) & 0xFFF == (5 << 8) | 97,
           "class 5 entry 97 sits in table 1 word 88 bits 27:16")
    expect(fmt.class_slice(image, 5) == entries[5], "class slice of the image")


# Brute-force comparison

def class_free_entries(rng, high, ordered=False):
    entries = [rng.randrange(high) for _ in range(128)]
    for quant in (0, 1):
        buckets = entries[48 * quant:48 * quant + 3]
        if ordered:
            buckets.sort()
        for bucket in range(3):
            value = buckets[bucket]
            for context in range(16):
                entries[48 * quant + 3 * context + bucket] = value
    return entries


def small_header(rng, size):
    step = rng.choice((0, 1, 5, 16, 40, 100))
    scale = rng.choice((0, 65535, 65536 // (2 * step) if step else 300, 65536 // (2 * step + 1)))
    return {"size": size, "rate_class": rng.randrange(8), "step": step, "scale": min(scale, 65535),
            "lambda": rng.choice((0, 1, 7, 32, 100, 300)), "tag": rng.randrange(65536)}


def sparse_coefs(rng, size, groups, step):
    width = 4 << size
    coefs = [0] * (width * width)
    scan = model.geometry(size).raster
    for group in groups:
        for _ in range(rng.randint(1, 3)):
            n = 16 * group + rng.randrange(16)
            magnitude = int(max(step, 4) * rng.choice((0.3, 1, 2, 3.5, 6, 20, 60)))
            coefs[scan[n]] = rng.choice((-1, 1)) * min(magnitude, 32767)
    return coefs


def compare_with_search(results, header, coefs, entries, exact):
    """Check the trellis against the exhaustive minimum and its own path's cost."""
    levels, summary_word, trace = model.run_block(header, coefs, entries)
    block = Block(header, coefs, entries)
    minimum, nodes = exhaustive_minimum(block)
    tag = header["tag"]
    results.expect(trace["empty_cost"] == block.empty_cost(), f"tag {tag}: empty cost")
    if minimum is None:
        results.expect(trace["empty"], f"tag {tag}: every path is dearer than the empty block")
    elif exact:
        results.expect(trace["best_cost"] == minimum,
                       f"tag {tag}: trellis best path {trace['best_cost']}, exhaustive minimum {minimum}")
    else:
        results.expect(trace["best_cost"] >= minimum,
                       f"tag {tag}: trellis {trace['best_cost']} below the exhaustive minimum {minimum}")

    magnitudes = [abs(level) for level in levels]
    scan = model.geometry(header["size"]).raster
    for n, level in enumerate(levels):
        if level:
            results.expect((level < 0) == (coefs[scan[n]] < 0), f"tag {tag}: sign at {n}")
    summary = fmt.unpack_fields(fmt.SUMMARY_FIELDS, summary_word)
    results.expect(block.path_cost(magnitudes, set(trace["skipped_groups"])) ==
                   (trace["empty_cost"] if trace["empty"] else trace["best_cost"]),
                   f"tag {tag}: recomputed cost of the chosen path")
    results.expect(summary["cost"] == min(trace["best_cost"], trace["empty_cost"]) & 0xFFFFFF,
                   f"tag {tag}: summary cost")
    rule = summary_rule(levels, summary)
    results.expect(all(summary[name] == value for name, value in rule.items()),
                   f"tag {tag}: summary {summary} against the coded-group rule {rule}")
    return trace, minimum, nodes


def test_search(results, name, blocks, exact):
    started = time.time()
    gaps = skips = empties = 0
    total_nodes = 0
    for index, (header, coefs, entries) in enumerate(blocks):
        try:
            trace, minimum, nodes = compare_with_search(results, header, coefs, entries, exact)
        except (Failure, model.BoundViolation) as error:
            results.expect(False, f"{name} block {index}: {error}")
            continue
        total_nodes += nodes
        gaps += minimum is not None and trace["best_cost"] > minimum
        skips += bool(trace["skipped_groups"])
        empties += trace["empty"]
        if (index + 1) % 50 == 0:
            print(f"    {name}: {index + 1} of {len(blocks)} blocks, {time.time() - started:.1f} s")
    print(f"    {name}: {len(blocks)} blocks, {total_nodes} search nodes, {skips} with skips, "
          f"{empties} empty, {gaps} above the exhaustive minimum")
    return skips, empties


def search_blocks(seed, count, size, class_free):
    rng = random.Random(seed)
    blocks = []
    for _ in range(count):
        header = small_header(rng, size)
        high = rng.choice((8, 64, 300))
        entries = class_free_entries(rng, high) if class_free else [rng.randrange(high) for _ in range(128)]
        blocks.append((header, sparse_coefs(rng, size, [0], header["step"]), entries))
    return blocks


def skip_blocks(seed, count):
    """8x8 blocks with empty middle groups and rates that make skipping attractive."""
    rng = random.Random(seed)
    blocks = []
    for _ in range(count):
        step = rng.choice((40, 100, 250))
        header = {"size": 1, "rate_class": rng.randrange(8), "step": step,
                  "scale": 65536 // (2 * step), "lambda": rng.choice((16, 64, 200)),
                  "tag": rng.randrange(65536)}
        entries = class_free_entries(rng, rng.choice((64, 300)), ordered=True)
        entries[96] = rng.randrange(64, 400)
        entries[97] = rng.randrange(0, 64)
        groups = [0, 3] if rng.random() < 0.7 else [0, rng.randrange(1, 4)]
        blocks.append((header, sparse_coefs(rng, 1, groups, step), entries))
    return blocks


# Case files

def test_cases(results):
    for name in CASES:
        path = os.path.join(ROOT, "tests", "cases", name)
        if not os.path.isdir(path):
            results.expect(False, f"case {name} is missing")
            continue
        case = fmt.read_case(path)
        counts = case["counts"]
        results.expect(counts[0] == len(case["beats"]), f"{name}: input beat count")
        results.expect(counts[1] == case["level_beats"], f"{name}: level beat count")
        results.expect(counts[2] == len(case["summaries"]) == len(case["blocks"]), f"{name}: summary count")
        results.expect(len(case["rates_a"]) == 512, f"{name}: rates_a holds 512 words")
        for index, (header, coefs) in enumerate(case["blocks"]):
            entries = fmt.class_slice(fmt.rates_for_block(case, index), header["rate_class"])
            levels, summary_word, trace = model.run_block(header, coefs, entries)
            results.expect(levels == case["levels"][index], f"{name} block {index}: levels differ")
            results.expect(summary_word == case["summaries"][index], f"{name} block {index}: summary differs")
            summary = fmt.unpack_fields(fmt.SUMMARY_FIELDS, case["summaries"][index])
            rule = summary_rule(case["levels"][index], summary)
            results.expect(all(summary[key] == value for key, value in rule.items()),
                           f"{name} block {index}: summary breaks the coded-group rule")
            results.expect(summary["tag"] == header["tag"], f"{name} block {index}: tag")
            block = Block(header, coefs, entries)
            magnitudes = [abs(level) for level in case["levels"][index]]
            try:
                cost = block.path_cost(magnitudes, set(trace["skipped_groups"]))
            except Failure as error:
                results.expect(False, f"{name} block {index}: {error}")
                continue
            results.expect(cost & 0xFFFFFF == summary["cost"],
                           f"{name} block {index}: recomputed cost {cost} against summary {summary['cost']}")
        print(f"    {name}: {len(case['blocks'])} blocks rerun and recosted")


def test_faults(results, path=os.path.join(ROOT, "tests", "cases", "directed")):
    """Each fault of the generator's list must change as many directed blocks as it requires."""
    case = fmt.read_case(path)
    for name, variant, fewest in gen_cases.DIRECTED_FAULTS:
        if not fewest:
            continue
        changed = 0
        for index, (header, coefs) in enumerate(case["blocks"]):
            rates = fmt.rates_for_block(case, index)
            levels, summary_word, _ = model.run_block(header, coefs, rates, variant)
            changed += levels != case["levels"][index] or summary_word != case["summaries"][index]
        print(f"    {name}: {changed} blocks changed")
        results.expect(changed >= fewest, f"directed: the fault '{name}' changes {changed} blocks, "
                                          f"fewer than {fewest}")


# Model self-checks

def test_stops(results):
    """The model must stop when the clamp is too small or too large."""
    coefs = [0] * 64
    scan = model.geometry(1).raster
    for n in range(64):
        coefs[scan[n]] = 16384 if n >= 16 else 1000
    header = {"size": 1, "rate_class": 0, "step": 4095, "scale": 0, "lambda": 40, "tag": 1}
    entries = [40] * 128
    saved = model.CLAMP_K
    try:
        for clamp, reason in ((1000, "a clamped candidate wins"), (1 << 24, "not below 2^23"),
                              (saved, "")):
            model.CLAMP_K = clamp
            try:
                model.run_block(header, coefs, entries)
                message = ""
            except model.BoundViolation as error:
                message = str(error)
            if reason:
                results.expect(reason in message, f"K = {clamp} should stop with '{reason}', got '{message}'")
            else:
                results.expect(not message, f"the block should run with K = {clamp}, got '{message}'")
    finally:
        model.CLAMP_K = saved


def main():
    results = Results()
    stages = (
        ("hand-computed pieces", lambda: test_pieces(results)),
        ("model stops on a bad clamp", lambda: test_stops(results)),
        ("4x4 against exhaustive search, class-free rates",
         lambda: test_search(results, "4x4 exact", search_blocks(101, 300, 0, True), True)),
        ("8x8 with group skips against exhaustive search, class-free rates",
         lambda: test_search(results, "8x8 exact", skip_blocks(202, 60), True)),
        ("4x4 with class-dependent rates, lower bound and path cost",
         lambda: test_search(results, "4x4 classes", search_blocks(303, 150, 0, False), False)),
        ("case files rerun, recosted and summaries checked", lambda: test_cases(results)),
        ("directed case against the model with faults", lambda: test_faults(results)),
    )
    for title, stage in stages:
        started = time.time()
        before = len(results.failures)
        print(f"{title} ...")
        stage()
        status = "ok" if len(results.failures) == before else f"{len(results.failures) - before} failures"
        print(f"  {status} ({time.time() - started:.1f} s)")
    print(f"{results.checks} checks, {len(results.failures)} failures")
    return 1 if results.failures else 0


if __name__ == "__main__":
    sys.exit(main())
