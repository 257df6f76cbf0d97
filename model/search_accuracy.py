"""Search for the largest errors of the parameter unit and of Q^H A.

The largest errors found that the specification gives ("Arithmetic",
Accuracy) come from this search.  It uses the model tests' own pair
generator, error measure and floating-point check of a whole matrix, so its
figures and the tests' limits measure the same thing.  A search cannot try
every input: its figures are the largest that it found, not bounds, and
other inputs exceed them (model/accuracy_examples.py).

    python3 -m model.search_accuracy pairs --count 20000000 --jobs 3
    python3 -m model.search_accuracy matrices --count 12000 --jobs 3

"pairs" draws --count random pairs (in parts of 500,000, each with its own
seed), adds the corner pairs,
and then climbs from the worst pairs of each output to neighbouring inputs
(small steps of each part, and the pair scaled), keeping any step that raises
that output's error.  "matrices" applies the model's rotations in floating
point to --count random matrices of uniform 16-bit parts, shift 3, saturation
on (seed 11 + job), and reports the largest distance from R and below the
diagonal.
"""

import argparse
import heapq
import multiprocessing
import random

from model.test_qrd_model import corner_pairs, errors, float_check, random_pairs, random_words

NAMES = ("c", "s", "r")
CHUNK = 500000


def in_range(a, b):
    return all(-32768 <= x <= 32767 for x in a + b)


def draw(args):
    job, count, keep = args
    best = [[] for _ in NAMES]

    def take(pairs):
        for a, b in pairs:
            for k, e in enumerate(errors(a, b)):
                if len(best[k]) < keep:
                    heapq.heappush(best[k], (e, a, b))
                elif e > best[k][0][0]:
                    heapq.heapreplace(best[k], (e, a, b))

    if job == 0:
        take(corner_pairs())
    for first in range(0, count, CHUNK):
        take(random_pairs(min(CHUNK, count - first), 1000 + job * 100003 + first // CHUNK))
    return best


def neighbours(a, b, rnd):
    parts = list(a + b)
    for i in range(4):
        for step in (1, -1, 2, -2, 5, -5, 17, -17):
            moved = parts[:]
            moved[i] += step
            yield tuple(moved[:2]), tuple(moved[2:])
    for _ in range(8):
        moved = [p + rnd.randint(-3, 3) for p in parts]
        yield tuple(moved[:2]), tuple(moved[2:])
    for scale in (2, 0.5):
        yield tuple(int(x * scale) for x in a), b
        yield a, tuple(int(x * scale) for x in b)


def climb(args):
    output, start, rounds = args
    rnd = random.Random(output * 7919 + start[1][0])
    error, a, b = start
    for _ in range(rounds):
        better = False
        for na, nb in neighbours(a, b, rnd):
            if not in_range(na, nb):
                continue
            e = errors(na, nb)[output]
            if e > error:
                error, a, b, better = e, na, nb, True
        if not better:
            break
    return output, error, a, b


def search_pairs(count, jobs, rounds, keep):
    share = count // jobs
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(draw, [(job, share, keep) for job in range(jobs)])
        best = [sorted((item for result in results for item in result[k]), reverse=True)[:keep]
                for k in range(len(NAMES))]
        for k, name in enumerate(NAMES):
            e, a, b = best[k][0]
            print(f"random  {name}  {e:.4f} LSB  a={a} b={b}  ({share * jobs} pairs and the corner pairs)")
        starts = [(k, item, rounds) for k in range(len(NAMES)) for item in best[k]]
        climbed = pool.map(climb, starts)
    for k, name in enumerate(NAMES):
        output, e, a, b = max((item for item in climbed if item[0] == k), key=lambda item: item[1])
        print(f"climbed {name}  {e:.4f} LSB  a={a} b={b}  (from the {keep} worst pairs)")


def matrices(args):
    job, count = args
    rnd = random.Random(11 + job)
    worst_r = worst_below = 0.0
    for _ in range(count):
        r, below = float_check(random_words(rnd), 3, True)
        worst_r = max(worst_r, r)
        worst_below = max(worst_below, below)
    return worst_r, worst_below


def search_matrices(count, jobs):
    share = count // jobs
    with multiprocessing.Pool(jobs) as pool:
        results = pool.map(matrices, [(job, share) for job in range(jobs)])
    print(f"matrices  from R {max(r for r, _ in results):.4f} LSB  below the diagonal "
          f"{max(b for _, b in results):.4f} LSB  ({share * jobs} matrices, shift 3, saturation on)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("what", choices=("pairs", "matrices"))
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=200)
    parser.add_argument("--keep", type=int, default=40, help="worst pairs of each output to climb from")
    args = parser.parse_args()
    if args.what == "pairs":
        search_pairs(args.count, args.jobs, args.rounds, args.keep)
    else:
        search_matrices(args.count, args.jobs)


if __name__ == "__main__":
    main()
