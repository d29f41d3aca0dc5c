# Traceback unit vectors

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import dqe_format as fmt  # noqa: E402
import dqe_model as model  # noqa: E402

MASK24 = (1 << 24) - 1


def candidates(b):
    k1 = b if b & 1 else b + 1
    k0 = b if b & 1 == 0 else b + 1
    return (k0 if k0 else 2), k1


def walk(records, state, count, empty, events=None):
    """Follow the records as the Traceback section of the plan defines."""
    events = {} if events is None else events
    levels = [0] * count
    if empty:
        return levels, 0
    n = 0
    while n < count:
        record = records[n]
        k0, k1 = candidates(record & 0xFFF)
        sign = -1 if (record >> 12) & 1 else 1
        if n & 15 == 0 and n > 0 and (records[n + state] >> 31) & 1:
            note(events, "skip from the next word" if state >= 4 else "skip from the same word")
            n += 16
            continue
        if state < 2 and (record >> (29 + state)) & 1:
            levels[n] = sign * (k1 if state else k0)
            note(events, f"last at word offset {n & 3}")
            note(events, "last at position 0" if n == 0 else "last in the final word" if n >= count - 4 else "last inside")
            note(events, f"last level {'odd' if state else 'even'}")
            if n + 1 < count and any(records[m] >> 29 & 3 for m in range(n + 1, count)):
                note(events, "start bits above the last position")
            return levels, n
        if state & 1:
            levels[n] = sign * k1
        elif not (record >> (14 + 2 * state)) & 1:
            levels[n] = sign * k0
        state = (state >> 1) | (((record >> (13 + 2 * state)) & 1) << 2)
        n += 1
    raise ValueError("walk leaves the block without a start")


def note(events, name):
    events[name] = events.get(name, 0) + 1


def summary(tag, last, empty, levels, cost):
    coded = {n >> 4 for n, k in enumerate(levels) if k}
    if not empty:
        coded.add(0)
    return fmt.pack_fields(fmt.SUMMARY_FIELDS, {
        "tag": tag, "last": last, "empty": int(empty),
        "coded_groups": len(coded), "cost": cost & MASK24})


# Blocks from the reference model

def case_blocks(case_dir, limit):
    case = fmt.read_case(case_dir)
    name = os.path.basename(case_dir)
    blocks = []
    for index, (header, coefs) in enumerate(case["blocks"][:limit]):
        levels, summary_word, trace = model.run_block(header, coefs, fmt.rates_for_block(case, index))
        if levels != case["levels"][index] or summary_word != case["summaries"][index]:
            raise ValueError(f"{name} block {index}: model run differs from the case files")
        blocks.append({
            "name": f"{name}[{index}]",
            "size": header["size"],
            "state": trace["final_state"],
            "empty": int(trace["empty"]),
            "cost": (summary_word >> 34) & MASK24,
            "tag": header["tag"],
            "records": trace["records"],
            "levels": case["levels"][index],
            "summary": case["summaries"][index],
        })
    return blocks


# Blocks built from random records

def random_block(rng, index):
    size = rng.choice((0, 1, 2, 3, 3))
    count = (4 << size) ** 2
    records = [rng.getrandbits(32) for _ in range(count)]
    for n in range(count):
        if rng.random() < 0.2:
            records[n] &= ~0xFFF
        if rng.random() < 0.1:
            records[n] |= 0xFFF
        if not (n & 15 < 8 and n >= 16):
            records[n] &= ~(1 << 31)
    state = rng.randrange(8)
    empty = int(rng.random() < 0.08)
    target = rng.choice((0, 1, rng.randrange(count), count - 1, count - rng.randrange(1, 20)))
    target = max(0, min(target, count - 1))
    skip_rate = rng.choice((0.0, 0.3, 0.7))
    n = 0
    walk_state = state
    while n < count:
        steer = n >= target - 2
        if n & 15 == 0 and n > 0:
            skip = not steer and n + 16 <= target - 2 and rng.random() < skip_rate
            bit = 1 << 31
            if skip:
                records[n + walk_state] |= bit
                n += 16
                continue
            records[n + walk_state] &= ~bit
        record = records[n] & ~((1 << 29) | (1 << 30))
        if walk_state < 2 and n >= target:
            record &= ~(3 << (13 + 2 * walk_state))
            record |= 1 << (29 + walk_state)
            if walk_state == 0 and rng.random() < 0.5:
                record |= rng.getrandbits(1) << 30
            if walk_state == 1:
                record |= rng.getrandbits(1) << 29
            records[n] = record
            break
        for other in (0, 1):
            if other != walk_state:
                record |= rng.getrandbits(1) << (29 + other)
        if steer:
            record &= ~(1 << (13 + 2 * walk_state))
        records[n] = record
        pred = (record >> (13 + 2 * walk_state)) & 1
        walk_state = (walk_state >> 1) | (pred << 2)
        n += 1
    levels, last = walk(records, state, count, empty)
    cost = rng.getrandbits(24)
    tag = rng.getrandbits(16)
    return {
        "name": f"built[{index}]",
        "size": size,
        "state": state,
        "empty": empty,
        "cost": cost,
        "tag": tag,
        "records": records,
        "levels": levels,
        "summary": summary(tag, last, empty, levels, cost),
    }


# Output files

def write_vectors(blocks, out_dir):
    os.makedirs(out_dir, exist_ok=True)
    params, words, beats, sums = [], [], [], []
    for block in blocks:
        params.append((1 << 63) | (block["tag"] << 30) | (block["cost"] << 6)
                      | (block["empty"] << 5) | (block["state"] << 2) | block["size"])
        records = block["records"]
        for w in range(len(records) // 4):
            words.append(sum(records[4 * w + i] << (32 * i) for i in range(4)))
        for last, data in fmt.level_beats(block["levels"]):
            beats.append((last << 64) | data)
        sums.append(block["summary"])
    fmt.write_hex(os.path.join(out_dir, "blocks.hex"), params + [0], 16)
    fmt.write_hex(os.path.join(out_dir, "words.hex"), words, 32)
    fmt.write_hex(os.path.join(out_dir, "beats.hex"), beats, 17)
    fmt.write_hex(os.path.join(out_dir, "sums.hex"), sums, 16)
    with open(os.path.join(out_dir, "names.txt"), "w") as handle:
        handle.write("\n".join(block["name"] for block in blocks) + "\n")
    return len(words), len(beats)


def main():
    parser = argparse.ArgumentParser(description="Write survivor images and expected traceback output.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "unit_traceback"))
    parser.add_argument("--built", type=int, default=200, help="blocks built from random records")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--limit", type=int, default=None, help="blocks taken from each case")
    parser.add_argument("--corrupt", type=int, default=None,
                        help="flip bit 0 of this expected level beat, to see the bench fail")
    args = parser.parse_args()

    blocks = []
    cases_dir = os.path.join(ROOT, "tests", "cases")
    for name in sorted(os.listdir(cases_dir)):
        case_dir = os.path.join(cases_dir, name)
        if not os.path.isdir(case_dir):
            continue
        if not os.path.exists(os.path.join(case_dir, "input.hex")):
            print(f"case {name}: no input.hex, not a block case", flush=True)
            continue
        found = case_blocks(case_dir, args.limit)
        print(f"case {name}: {len(found)} blocks from the model trace", flush=True)
        blocks.extend(found)
    if not blocks:
        raise SystemExit("no test case found")

    rng = random.Random(args.seed)
    for index in range(args.built):
        blocks.append(random_block(rng, index))
    print(f"built {args.built} blocks from random records (seed {args.seed})", flush=True)

    # Check the plan walk against every expected block
    events = {}
    for block in blocks:
        note(events, "empty block" if block["empty"] else f"entry state {block['state']}")
        levels, _ = walk(block["records"], block["state"], len(block["records"]), block["empty"], events)
        if levels != block["levels"]:
            raise ValueError(f"{block['name']}: walk differs from the expected levels")
    for name in sorted(events):
        print(f"  {name}: {events[name]}")

    if args.corrupt is not None:
        count = 0
        for block in blocks:
            beats = len(block["levels"]) // 4
            if count + beats > args.corrupt:
                position = 4 * (args.corrupt - count)
                block["levels"][position] ^= 1
                print(f"corrupted beat {args.corrupt} ({block['name']} position {position})")
                break
            count += beats

    words, beats = write_vectors(blocks, args.out)
    print(f"wrote {len(blocks)} blocks, {words} survivor words, {beats} level beats to {args.out}")


if __name__ == "__main__":
    main()
