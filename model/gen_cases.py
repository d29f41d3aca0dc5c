# Test case generator

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dqe_format as fmt  # noqa: E402
import dqe_model as model  # noqa: E402

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
MAX_POSITIONS = 40_000


# Rate tables

def bits(probability):
    return -math.log2(max(probability, 1e-6))


def realistic_class(rng, junk_high=False):
    """Rate entries of one class, shaped like a context-coded level model."""
    entries = [0] * fmt.CLASS_ENTRIES
    tilt = rng.uniform(0.7, 1.3)
    for level_set in (0, 1):
        for cl in range(16):
            p_zero = min(0.95, max(0.08, (0.92 - 0.055 * cl * tilt) - 0.06 * level_set))
            p_one = min(0.85, max(0.2, 0.65 - 0.025 * cl))
            units = (bits(p_zero),
                     bits(1 - p_zero) + bits(p_one) + 1,
                     bits(1 - p_zero) + bits(1 - p_one) + 2)
            for bucket, cost in enumerate(units):
                value = round(32 * cost) + rng.randint(-3, 3)
                entries[level_set * 48 + cl * 3 + bucket] = min(4095, max(0, value))
    p_coded = rng.uniform(0.3, 0.8)
    entries[model.ENTRY_GROUP_CODED] = round(32 * bits(p_coded))
    entries[model.ENTRY_GROUP_SKIPPED] = round(32 * bits(1 - p_coded))
    entries[model.ENTRY_EMPTY] = rng.randint(16, 160)
    entries[99] = rng.randrange(4096)
    for prefix in range(10):
        entries[100 + prefix] = min(4095, 24 + 30 * prefix + rng.randint(0, 8))
        entries[110 + prefix] = min(4095, 24 + 30 * prefix + rng.randint(0, 8))
    for entry in range(120, fmt.CLASS_ENTRIES):
        entries[entry] = rng.randrange(4096)
    if junk_high:
        entries = [value | (rng.randrange(16) << 12) for value in entries]
    return entries


def random_class(rng, junk_high=False):
    entries = [rng.randrange(4096) for _ in range(fmt.CLASS_ENTRIES)]
    if junk_high:
        entries = [value | (rng.randrange(16) << 12) for value in entries]
    return entries


# Block parameters and coefficients

def sensible_header(rng, size, rate_class, tag):
    step = int(round(math.exp(rng.uniform(math.log(12), math.log(1400)))))
    scale = min(65535, round(65536 / (2 * step) * rng.uniform(0.9, 1.1)))
    lam = round(step * step / 213 * math.exp(rng.uniform(math.log(0.25), math.log(4))))
    return {"size": size, "rate_class": rate_class, "step": step, "scale": scale,
            "lambda": min(4095, max(1, lam)), "tag": tag}


def clip16(value):
    return max(-32768, min(32767, int(value)))


def natural_coefs(rng, size, step):
    """Coefficients that fall off with frequency, with a heavy tail and rare large values."""
    width = fmt.block_width(size)
    peak = step * math.exp(rng.uniform(math.log(0.5), math.log(60)))
    decay = rng.uniform(0.08, 0.35) * 32 / width
    coefs = []
    for y in range(width):
        for x in range(width):
            sigma = peak * math.exp(-decay * (x + y)) + 1
            magnitude = rng.expovariate(1 / sigma)
            roll = rng.random()
            if roll < 0.02:
                magnitude *= rng.paretovariate(1.1) * 4
            elif roll < 0.0215:
                magnitude = rng.uniform(12000, 32768)
            value = magnitude if rng.random() < 0.5 else -magnitude
            coefs.append(clip16(value))
    return coefs


def raster_of(size, n):
    return model.geometry(size).raster[n]


# Case assembly

class Case:
    def __init__(self, name, rates_a, rates_b=None, switch_block=None):
        self.name = name
        self.rates_a = rates_a
        self.rates_b = rates_b
        self.switch_block = switch_block
        self.blocks = []
        self.extra_beats = {}
        self.events = {}

    def add(self, header, coefs, note=""):
        self.blocks.append((header, coefs, note))

    def positions(self):
        return sum(len(coefs) for _, coefs, _ in self.blocks)

    def rates_for(self, index):
        if self.rates_b is not None and index >= self.switch_block:
            return self.rates_b
        return self.rates_a


def count(events, name, amount=1):
    events[name] = events.get(name, 0) + amount


def run_case(case, rng_junk=None):
    """Run every block through the model, collect events and write the case files."""
    if case.positions() > MAX_POSITIONS:
        raise SystemExit(f"{case.name}: {case.positions()} positions, above {MAX_POSITIONS}")
    input_lines, level_lines, summary_lines = [], [], []
    events = {}
    results = []
    for index, (header, coefs, note) in enumerate(case.blocks):
        for head, data in case.extra_beats.get(index, []):
            input_lines.append((head << 128) | data)
        ignored = rng_junk.getrandbits(67) if rng_junk else 0
        input_lines.append((1 << 128) | fmt.header_beat(header, ignored))
        for beat in fmt.coefficient_beats(coefs):
            head = rng_junk.randrange(2) if rng_junk else 0
            input_lines.append((head << 128) | beat)

        levels, summary_word, trace = model.run_block(header, coefs, case.rates_for(index))
        results.append((levels, summary_word, trace))
        tally_even_edges(events, header, coefs, levels, trace)
        excess = largest_winning_excess(trace)
        if excess is not None:
            events["largest winning start or skip above S(n+3, 0)"] = max(
                events.get("largest winning start or skip above S(n+3, 0)", excess), excess)
        for last, data in fmt.level_beats(levels):
            level_lines.append((last << 64) | data)
        summary_lines.append(summary_word)
        tally(events, trace, note)

    path = os.path.join(CASES_DIR, case.name)
    os.makedirs(path, exist_ok=True)
    fmt.write_hex(os.path.join(path, "rates_a.hex"), case.rates_a, 16)
    rates_b_path = os.path.join(path, "rates_b.hex")
    if case.rates_b is not None:
        fmt.write_hex(rates_b_path, case.rates_b, 16)
    elif os.path.exists(rates_b_path):
        os.remove(rates_b_path)
    fmt.write_hex(os.path.join(path, "input.hex"), input_lines, 33)
    fmt.write_hex(os.path.join(path, "levels.hex"), level_lines, 17)
    fmt.write_hex(os.path.join(path, "summary.hex"), summary_lines, 16)
    switch = case.switch_block if case.rates_b is not None else len(case.blocks)
    fmt.write_hex(os.path.join(path, "counts.hex"),
                  [len(input_lines), len(level_lines), len(summary_lines), switch], 1)
    case.events = events
    return results


def path_even_edges(header, coefs, levels, trace):
    """Yield the zero and k0 sums of every even edge on the chosen path."""
    if trace["empty"]:
        return
    geo = model.geometry(header["size"])
    magnitudes = [abs(level) for level in levels]
    scaled = trace["scaled_rates"]
    lam = header["lambda"]
    skipped = set(trace["skipped_groups"])
    state = magnitudes[trace["last"]] & 1
    n = trace["last"] - 1
    while n >= 0:
        if n & 15 == 15 and n >> 4 in skipped:
            n -= 16
            continue
        k = magnitudes[n]
        if not k & 1:
            pos = model.Position(coefs[geo.raster[n]], header["scale"], header["step"])
            q = model.quantizer(state)
            cl = sum(min(magnitudes[m], 3) for m in geo.neighbors[n])
            flag = scaled[model.ENTRY_GROUP_CODED] if n & 15 == 15 and n >= 16 else 0
            yield (pos.d0 + model.level_rate(scaled, lam, q, cl, 0) + flag,
                   pos.dk0[q] + model.level_rate(scaled, lam, q, cl, pos.k0) + flag)
        state = model.next_state(state, k & 1)
        n -= 1


def tally_even_edges(events, header, coefs, levels, trace):
    emax = model.EMAX
    for sum_zero, sum_even in path_even_edges(header, coefs, levels, trace):
        if sum_zero >= emax and sum_even >= emax:
            if sum_even < sum_zero:
                count(events, "path even edges with both sums saturated, k0's below zero's")
            else:
                count(events, "path even edges with both sums saturated, zero's at or below k0's")
            if sum_even == emax:
                count(events, "path even edges with k0's sum exactly EMAX, zero's above")
        elif sum_zero >= emax:
            count(events, "path even edges with only zero's sum saturated")
        elif sum_even >= emax:
            count(events, "path even edges with only k0's sum saturated")


def largest_winning_excess(trace):
    """Largest amount by which a winning start or skip exceeds S(n+3, 0)."""
    steps = trace["steps"]
    largest = None
    for i in range(3, len(steps)):
        step = steps[i]
        for t, kind in enumerate(step["winner"]):
            if kind == model.START:
                raw = step["start_raw"][t]
            elif kind == model.SKIP:
                raw = step["skip_raw"][t]
            else:
                continue
            excess = raw - steps[i - 3]["tracker"]
            largest = excess if largest is None else max(largest, excess)
    return largest


def tally(events, trace, note):
    count(events, "blocks")
    count(events, "positions", len(trace["steps"]))
    if trace["empty"]:
        count(events, "empty blocks")
    elif trace["last"] <= 1:
        count(events, f"start at position {trace['last']}")
    if trace["empty_cost"] == trace["best_cost"]:
        count(events, "empty-versus-path ties")
    if trace["skipped_groups"]:
        count(events, "blocks with a winning group skip")
        count(events, "groups skipped on final paths", len(trace["skipped_groups"]))
    for step in trace["steps"]:
        if any(step["start_clamped"]):
            count(events, "start candidates clamped", sum(step["start_clamped"]))
        if any(step["skip_clamped"]):
            count(events, "skip candidates clamped", sum(step["skip_clamped"]))
        if model.SKIP in step["winner"]:
            count(events, "skip candidates winning a state", step["winner"].count(model.SKIP))
    count(events, "compares", trace["compares"])
    events["largest compare difference"] = max(events.get("largest compare difference", 0),
                                               trace["largest_difference"])
    if note:
        count(events, note)
        if trace["empty"]:
            count(events, f"{note} chosen empty")
        else:
            count(events, f"{note} coding a path")


def report(case):
    print(f"{case.name}: {len(case.blocks)} blocks, {case.positions()} positions")
    for name in sorted(case.events):
        print(f"    {name}: {case.events[name]}")


# Cases

def workload_case():
    rng = random.Random(0x5EED01)
    classes = [realistic_class(rng) for _ in range(8)]
    case = Case("workload", fmt.rate_image(classes))
    for index in range(24):
        header = sensible_header(rng, 3, index % 8, rng.randrange(65536))
        case.add(header, natural_coefs(rng, 3, header["step"]))
    return case


def mixed_case():
    rng = random.Random(0x5EED02)
    classes = [realistic_class(rng) for _ in range(8)]
    case = Case("mixed", fmt.rate_image(classes))
    header = sensible_header(rng, 3, rng.randrange(8), 0x3232)
    case.add(header, natural_coefs(rng, 3, header["step"]))
    for index in range(7):
        header = sensible_header(rng, 0, rng.randrange(8), 0x0400 + index)
        case.add(header, natural_coefs(rng, 0, header["step"]))
    sizes = [3, 0, 0, 1, 2, 1, 0, 3, 2, 2, 1, 0, 3, 1, 1, 0, 2, 3, 0, 1]
    rng.shuffle(sizes)
    for index, size in enumerate(sizes):
        header = sensible_header(rng, size, rng.randrange(8), 0x1000 + index)
        case.add(header, natural_coefs(rng, size, header["step"]))
    return case


def rates_switch_case():
    rng = random.Random(0x5EED03)
    rates_a = fmt.rate_image([realistic_class(rng, junk_high=True) for _ in range(8)])
    rates_b = fmt.rate_image([realistic_class(rng, junk_high=True) for _ in range(8)])
    case = Case("rates_switch", rates_a, rates_b, switch_block=8)
    for index in range(16):
        size = 2 if index % 3 else 1
        header = sensible_header(rng, size, rng.randrange(8), 0xA000 + index)
        case.add(header, natural_coefs(rng, size, header["step"]))
    return case


def random_case():
    rng = random.Random(0x5EED04)
    classes = [realistic_class(rng, junk_high=True) if c % 2 else random_class(rng, junk_high=True)
               for c in range(8)]
    case = Case("random", fmt.rate_image(classes))
    for index in range(300):
        size = rng.choices((0, 1, 2), weights=(50, 35, 15))[0]
        positions = fmt.block_width(size) ** 2
        if rng.random() < 0.5:
            header = sensible_header(rng, size, rng.randrange(8), rng.randrange(65536))
            coefs = natural_coefs(rng, size, header["step"])
        else:
            header = {"size": size, "rate_class": rng.randrange(8), "step": rng.randrange(4096),
                      "scale": rng.randrange(65536), "lambda": rng.randrange(4096),
                      "tag": rng.randrange(65536)}
            spread = rng.choice((4, 64, 1024, 32768))
            density = rng.random()
            coefs = [clip16(rng.uniform(-spread, spread)) if rng.random() < density else 0
                     for _ in range(positions)]
        case.add(header, coefs)
        if rng.random() < 0.05:
            case.extra_beats[index] = [(0, rng.getrandbits(128))]
    return case


def directed_rates(rng):
    classes = [realistic_class(rng) for _ in range(6)]

    # Make skipping cheap in class 5
    skip_friendly = classes[5]
    skip_friendly[model.ENTRY_GROUP_CODED] = 900
    skip_friendly[model.ENTRY_GROUP_SKIPPED] = 4
    for cl in range(16):
        for level_set in (0, 1):
            skip_friendly[level_set * 48 + cl * 3] = 40

    # Class 6 is all zero and class 7 all at full scale
    classes.append([0] * fmt.CLASS_ENTRIES)
    classes.append([4095] * fmt.CLASS_ENTRIES)
    return fmt.rate_image(classes)


def run_coefs(rng, size, step, layout):
    """Coefficients of one block, a group at a time, by the letters of layout.

    With the scale at 32,768 or above the base level saturates from 8,190 up, so
    every large magnitude is reconstructed near 8190 * step:
      c  coded cheaply near 8190 * step, while its zero-run term is EMAX
      n  zero-run term just below EMAX and no level better than zero, so skipping pays
      s  every edge saturated at EMAX
      m  only the even level's sum saturated
      z  near zero
      x  a mix of c, s, m and zero
    """
    width = fmt.block_width(size)
    large = 8190 * step
    kinds = {
        "c": lambda: large + rng.randint(-6, 6),
        "n": lambda: rng.randint(8100, 8191),
        "s": lambda: rng.randint(9000, large - 8200),
        "m": lambda: rng.randint(4100, 8000),
        "z": lambda: rng.randint(0, 30),
    }
    kinds["x"] = lambda: kinds[rng.choice("csmz")]() if rng.random() < 0.75 else 0
    coefs = [0] * (width * width)
    for group, kind in enumerate(layout):
        for n in range(16 * group, 16 * group + 16):
            coefs[raster_of(size, n)] = rng.choice((-1, 1)) * min(kinds[kind](), 32767)
    return coefs


def directed_case():
    rng = random.Random(0x5EED05)
    case = Case("directed", directed_rates(rng))
    tag = iter(range(0xD000, 0xE000))

    def header(size, rate_class=0, step=64, scale=512, lam=None):
        lam = min(4095, max(1, step * step // 213)) if lam is None else lam
        return {"size": size, "rate_class": rate_class, "step": step, "scale": scale,
                "lambda": lam, "tag": next(tag)}

    def single(size, n, value):
        coefs = [0] * fmt.block_width(size) ** 2
        coefs[raster_of(size, n)] = value
        return coefs

    # Start at the lowest positions
    for size in (0, 1, 3):
        for n in (0, 1):
            case.add(header(size), single(size, n, 3000 * (1 if n else -1)), "late start block")

    # Long zero run before a large last coefficient
    for size in (2, 3):
        coefs = single(size, fmt.block_width(size) ** 2 - 1, 20000)
        coefs[0] = 900
        case.add(header(size, step=200, scale=164), coefs, "long zero run block")

    # Groups where skipping wins
    for size in (1, 2, 3):
        width = fmt.block_width(size)
        coefs = [0] * width * width
        for n in range(width * width):
            group = n >> 4
            if group == 0 or group == (width * width // 16) - 1:
                coefs[raster_of(size, n)] = rng.choice((-1, 1)) * rng.randint(200, 900)
            elif group % 3 == 1:
                coefs[raster_of(size, n)] = rng.randint(-20, 20)
            elif group % 3 == 2:
                coefs[raster_of(size, n)] = rng.randint(-300, 300)
        case.add(header(size, rate_class=5, step=64, scale=512), coefs, "skip block")

    # Saturated group of sixteen 16384 magnitudes
    for size in (1, 3):
        width = fmt.block_width(size)
        coefs = [clip16(rng.gauss(0, 60)) for _ in range(width * width)]
        group = (width * width // 16) // 2
        for n in range(16 * group, 16 * group + 16):
            coefs[raster_of(size, n)] = rng.choice((-16384, 16384))
        case.add(header(size, step=100, scale=328), coefs, "saturated group block")

    # Extreme coefficient values
    coefs = [rng.choice((-32768, 32767, 0, 5)) for _ in range(256)]
    coefs[0], coefs[255] = -32768, 32767
    case.add(header(2, step=500, scale=66), coefs, "extreme coefficient block")
    case.add(header(0, step=4095, scale=65535, lam=4095), [-32768, 32767] * 8, "extreme coefficient block")

    # Step, scale and lambda limits
    natural = natural_coefs(rng, 2, 80)
    for step, scale, lam in ((0, 400, 30), (4095, 8, 4095), (80, 0, 30), (80, 65535, 30),
                             (80, 410, 0), (80, 410, 4095), (0, 0, 0), (4095, 65535, 4095)):
        case.add(header(2, rate_class=rng.randrange(6), step=step, scale=scale, lam=lam),
                 list(natural), "parameter limit block")

    # Rates at full scale
    for size in (0, 2):
        coefs = natural_coefs(rng, size, 300)
        case.add(header(size, rate_class=7, step=300, scale=109, lam=4095), coefs, "full-scale rate block")

    # Empty blocks and ties
    for size in (0, 1, 3):
        case.add(header(size), [0] * fmt.block_width(size) ** 2, "all-zero block")
    for size in (0, 2):
        coefs = [rng.randint(-40, 40) for _ in range(fmt.block_width(size) ** 2)]
        case.add(header(size, step=64, scale=512, lam=2000), coefs, "tiny block")
    for size in (0, 1):
        case.add(header(size, rate_class=6, step=0, scale=0, lam=0), [0] * fmt.block_width(size) ** 2,
                 "tie block")

    # Full-scale rates with coefficients large enough to code
    coefs = [clip16(rng.choice((-1, 1)) * rng.uniform(8000, 32767)) if rng.random() < 0.3 else 0
             for _ in range(256)]
    case.add(header(2, rate_class=7, step=300, scale=109, lam=4095), coefs, "full-scale rate block")

    # Long runs of large coefficients coded cheaply, next to skipped and saturated groups
    for size, step, scale, lam, rate_class, layout in (
            (3, 4, 40000, 1200, 5, "ccccxnccsccxcncm" * 4),
            (2, 3, 65535, 2000, 0, "mncmcxnccsxcnczx"),
            (2, 4, 50000, 800, 5, "xcnccncsmxccnczc"),
            (2, 4, 32768, 3000, 2, "ccxsnccmxcsnccxz"),
            (1, 3, 65535, 1200, 5, "sncc"),
            (1, 4, 40000, 3000, 0, "cncc"),
            (1, 3, 32768, 1200, 2, "cnsc"),
            (1, 4, 50000, 2000, 5, "ccnc")):
        case.add(header(size, rate_class=rate_class, step=step, scale=scale, lam=lam),
                 run_coefs(rng, size, step, layout), "clamp block")

    # Even edges whose level sum is exactly EMAX
    # With scale 0 every level is 1 or 2, and 4 * step + 8191 leaves k0 in quantizer 0
    # an error of 8191, whose distortion 262,080 plus the remainder term (lambda >> 3 = 63
    # for lambda 504 to 511) is EMAX. Class 6 has no other rate. A drawn block is kept
    # when a level-sum threshold above EMAX would change its result.
    kept = 0
    while kept < 2:
        step = rng.randint(200, 4095)
        values = [rng.choice((-1, 1)) * rng.choice((0, step, 2 * step, 3 * step, 4 * step))
                  for _ in range(16)]
        values[rng.randrange(16)] = rng.choice((-1, 1)) * (4 * step + 8191)
        coefs = [0] * 16
        for n, value in enumerate(values):
            coefs[raster_of(0, n)] = value
        candidate = header(0, rate_class=6, step=step, scale=0, lam=rng.randint(504, 511))
        if fault_changes(candidate, coefs, case.rates_a, {"even_rule": "saturated above EMAX"}):
            case.add(candidate, coefs, "exact EMAX block")
            kept += 1
    return case


def fault_changes(header, coefs, rates, variant):
    right = model.run_block(header, coefs, rates)
    wrong = model.run_block(header, coefs, rates, variant)
    return right[0] != wrong[0] or right[1] != wrong[1]


DIRECTED_REQUIREMENTS = (
    "start at position 0",
    "start at position 1",
    "blocks with a winning group skip",
    "start candidates clamped",
    "skip candidates clamped",
    "empty blocks",
    "tiny block chosen empty",
    "full-scale rate block coding a path",
    "saturated group block coding a path",
    "long zero run block coding a path",
    "empty-versus-path ties",
    "clamp block coding a path",
    "exact EMAX block coding a path",
    "path even edges with both sums saturated, k0's below zero's",
    "path even edges with both sums saturated, zero's at or below k0's",
    "path even edges with k0's sum exactly EMAX, zero's above",
    "path even edges with only zero's sum saturated",
    "path even edges with only k0's sum saturated",
)

# Faults and the fewest directed blocks whose levels or summary each must change
# The last four cannot change any result: a skip never exceeds its competitors by
# 2^23, and a winning start or skip lies at most 3 * EMAX above S(n+3, 0), far
# below K less 2^20 and beyond the reach of a one-position shift of the reference.
DIRECTED_FAULTS = (
    ("clamp removed", {"clamp": "off"}, 7),
    ("skip excess taken from the group's entry cost", {"skip_reference": "entry"}, 8),
    ("K of 2^19", {"clamp_k": 1 << 19}, 9),
    ("even choice on the unclamped sums", {"even_rule": "unclamped"}, 8),
    ("level sum saturated only above EMAX", {"even_rule": "saturated above EMAX"}, 2),
    ("k0 winning a tie at EMAX", {"even_rule": "even wins saturated ties"}, 9),
    ("zero kept where only its sum saturates", {"even_rule": "zero saturated inverted"}, 12),
    ("k0 kept where only its sum saturates", {"even_rule": "even saturated inverted"}, 6),
    ("skip clamp removed", {"clamp": "skips off"}, 0),
    ("K less 2^20", {"clamp_k": model.CLAMP_K - (1 << 20)}, 0),
    ("reference one position late", {"reference_shift": 1}, 0),
    ("reference one position early", {"reference_shift": -1}, 0),
)


def directed_faults(case):
    """Count the directed blocks whose result each fault changes."""
    failed = False
    for name, variant, fewest in DIRECTED_FAULTS:
        changed = [index for index, (header, coefs, _) in enumerate(case.blocks)
                   if fault_changes(header, coefs, case.rates_for(index), variant)]
        print(f"    blocks changed by the fault '{name}': {len(changed)}")
        if len(changed) < fewest:
            print(f"FAIL directed: the fault '{name}' changes {len(changed)} blocks, fewer than {fewest}")
            failed = True
    return failed


def main():
    parser = argparse.ArgumentParser(description="Write the test cases of tests/cases from the model.")
    parser.add_argument("cases", nargs="*", help="case names, all when none")
    args = parser.parse_args()

    builders = {
        "workload": workload_case,
        "mixed": mixed_case,
        "directed": directed_case,
        "rates_switch": rates_switch_case,
        "random": random_case,
    }
    failed = False
    for name in args.cases or builders:
        case = builders[name]()
        print(f"{name}: running the model")
        junk = random.Random(0x0BAD) if name == "random" else None
        run_case(case, junk)
        report(case)
        if name == "directed":
            for requirement in DIRECTED_REQUIREMENTS:
                if not case.events.get(requirement):
                    print(f"FAIL directed: no '{requirement}' event")
                    failed = True
            print("directed: running the model with faults")
            failed |= directed_faults(case)
        if name == "rates_switch":
            differing = 0
            for index in range(case.switch_block, len(case.blocks)):
                header, coefs, _ = case.blocks[index]
                with_a = model.run_block(header, coefs, case.rates_a)
                with_b = model.run_block(header, coefs, case.rates_b)
                differing += with_a[1] != with_b[1]
            print(f"    blocks after the switch whose summary depends on the tables: {differing}")
            if not differing:
                print("FAIL rates_switch: the second tables change no result")
                failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
