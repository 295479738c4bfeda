"""Exhaustive search for the poison signature.

The decoder sees a signature only through its syndromes (T0[j], T1[j]), so the
rules that matter are written on those.  For located device g let
k[j][g] = T1[j] ^ alpha^g * T0[j].  A codeword whose received error pattern is
E, on top of the signature or cancelling it, fits device g exactly when the
error's own value of that same form equals k[j][g].  A line is misread (a
clean line as poison, a poisoned line as clean or corrected) only when all
eight codewords fit one device.

Hard rules, checked on every candidate:

* every k[j][g] is nonzero, so the signature alone never looks like a single
  error, a poisoned line with one failed device of any contents never reads
  clean, and a codeword without error never passes the poison test of a clean
  line;
* for every g the eight k[j][g] differ, so an error that is the same in every
  codeword, on any number of devices, fits at most one codeword.  This covers
  stuck-at and inverted devices on all-zero and all-one lines, an inverted
  device on any data, and every line whose eight 64-bit words are equal;
* sixteen distinct nonzero values, positions as in SIGNATURE_POSITIONS;
* T0[j] and T1[j] nonzero, and eight distinct values of each, so that a
  decoder which drops either term of the signature's syndrome or takes
  another codeword's fails on a poisoned line and the testbench sees it.

Stuck or inverted DQ pins give errors in the GF(2) span of their symbol bits,
whatever the data.  The merit of a candidate is the largest number of
codewords that one pin fault can make fit a common device, taken over three
fault sets in this order: up to three pins of one device, one pin on each of
two devices, two pins on one device and one on another.  The lowest merit,
compared in that order, wins and (s, b, a) breaks ties.  Larger pin sets span
nearly the whole field and give no protection to measure.

Search space: V[j][0] = alpha^(a + s*j), V[j][1] = alpha^(a + b + s*j) with
a in 0..254, b in 1..254 and s in 1..254, 16.5 million candidates.  The two
geometric runs give distinct values in every codeword and every slot with
three parameters, small enough to search in full.  The hard rules do not
change when every value is multiplied by one constant (a), so they are
checked once per (s, b) and the merit for all 255 values of a at once.
The positions are fixed because they change no syndrome rule.  The chosen pairs
put every device in at most two codewords and each check device in one.
"""

import argparse
import itertools
import multiprocessing
import time

import numpy as np

import gf

SIGNATURE_POSITIONS = ((0, 1), (2, 3), (4, 5), (6, 7), (8, 9), (1, 2), (3, 4), (5, 6))

ALPHA = [gf.alpha_power(i) for i in range(10)]
EXP_TABLE = np.array(gf.EXP[:510])
LOG_TABLE = np.array(gf.LOG)


def pin_values(pins):
    mask = 0
    for pin in pins:
        mask |= (1 << pin) | (1 << (pin + 4))
    return [value for value in range(256) if value & ~mask == 0]


def reachable(located, terms):
    values = {0}
    for device, pins in terms:
        scale = ALPHA[device] ^ ALPHA[located]
        values = {v ^ gf.mul(x, scale) for v in values for x in pin_values(pins)}
    row = np.zeros(256, dtype=bool)
    row[sorted(values)] = True
    return row


def pin_fault_tables():
    """For each fault set and located device: one row of reachable k values per fault."""
    one_device = []
    two_single = []
    two_double = []
    for located in range(10):
        rows_one = []
        rows_single = []
        rows_double = []
        for device in range(10):
            if device != located:
                for pins in itertools.combinations(range(4), 3):
                    rows_one.append(reachable(located, [(device, pins)]))
        for first, second in itertools.permutations(range(10), 2):
            if located in (first, second):
                continue
            if first < second:
                for pin_a, pin_b in itertools.product(range(4), repeat=2):
                    rows_single.append(reachable(located, [(first, (pin_a,)), (second, (pin_b,))]))
            for pins in itertools.combinations(range(4), 2):
                for pin_b in range(4):
                    rows_double.append(reachable(located, [(first, pins), (second, (pin_b,))]))
        one_device.append(np.array(rows_one))
        two_single.append(np.array(rows_single))
        two_double.append(np.array(rows_double))
    return one_device, two_single, two_double


def signature_values(a, s, b):
    return tuple((gf.alpha_power(a + s * j), gf.alpha_power(a + b + s * j)) for j in range(8))


def signature_syndromes(values):
    syndromes = []
    for (first, second), (value_first, value_second) in zip(SIGNATURE_POSITIONS, values):
        t0 = value_first ^ value_second
        t1 = gf.mul(value_first, ALPHA[first]) ^ gf.mul(value_second, ALPHA[second])
        syndromes.append((t0, t1))
    return syndromes


def fit_values(syndromes):
    return np.array([[t1 ^ gf.mul(ALPHA[g], t0) for g in range(10)] for t0, t1 in syndromes])


def meets_hard_rules(syndromes, k):
    if any(t0 == 0 or t1 == 0 for t0, t1 in syndromes):
        return False
    if len({t0 for t0, _ in syndromes}) < 8 or len({t1 for _, t1 in syndromes}) < 8:
        return False
    if (k == 0).any():
        return False
    ordered = np.sort(k, axis=0)
    return not (ordered[1:] == ordered[:-1]).any()


def merit_all_scales(k, tables, bound=None):
    """Merit tuples for a = 0..254; rows worse than bound are left at a large value."""
    scaled = EXP_TABLE[LOG_TABLE[k][None, :, :] + np.arange(255)[:, None, None]]
    merit = np.full((255, 3), 99, dtype=int)
    alive = np.arange(255)
    for level, table in enumerate(tables):
        worst = np.zeros(len(alive), dtype=int)
        for g in range(10):
            counts = table[g][:, scaled[alive][:, :, g]].sum(axis=2).max(axis=0)
            worst = np.maximum(worst, counts)
        merit[alive, level] = worst
        if bound is not None:
            prefix = tuple(bound[:level + 1])
            alive = np.array([a for a in alive if tuple(merit[a, :level + 1]) <= prefix], dtype=int)
            if len(alive) == 0:
                break
    return merit, alive


def search_steps(steps):
    tables = pin_fault_tables()
    best = None
    ties = []
    count = {"candidates": 0, "distinct": 0, "hard": 0}
    for s in steps:
        for b in range(1, 255):
            count["candidates"] += 255
            exponents = {(s * j) % 255 for j in range(8)} | {(b + s * j) % 255 for j in range(8)}
            if len(exponents) < 16:
                continue
            count["distinct"] += 255
            syndromes = signature_syndromes(signature_values(0, s, b))
            k = fit_values(syndromes)
            if not meets_hard_rules(syndromes, k):
                continue
            count["hard"] += 255
            merit, alive = merit_all_scales(k, tables, None if best is None else best[0])
            for a in alive:
                candidate = (tuple(int(x) for x in merit[a]), s, b, int(a))
                if best is None or candidate[0] < best[0]:
                    ties = []
                if best is None or candidate[0] <= best[0]:
                    ties.append(candidate)
                if best is None or candidate < best:
                    best = candidate
    return best, ties, count


def search(workers=4):
    chunks = [list(range(1 + w, 255, workers)) for w in range(workers)]
    with multiprocessing.Pool(workers) as pool:
        results = pool.map(search_steps, chunks)
    best = min(result[0] for result in results if result[0] is not None)
    ties = sum(1 for result in results for tie in result[1] if tie[0] == best[0])
    count = {key: sum(result[2][key] for result in results) for key in results[0][2]}
    count["best"] = ties
    return best, count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workers", type=int, default=4)
    args = parser.parse_args()
    start = time.time()
    best, count = search(args.workers)
    merit, s, b, a = best
    print(f"candidates {count['candidates']}, 16 distinct values {count['distinct']}, hard rules {count['hard']}")
    print(f"best merit {merit} at a={a} s={s} b={b}, {count['best']} candidates share it")
    for j, ((first, second), (value_first, value_second)) in enumerate(
            zip(SIGNATURE_POSITIONS, signature_values(a, s, b))):
        print(f"codeword {j}: device {first} 0x{value_first:02x}, device {second} 0x{value_second:02x}")
    print(f"search time {time.time() - start:.1f} s with {args.workers} workers")


if __name__ == "__main__":
    main()
