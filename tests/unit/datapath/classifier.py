#!/usr/bin/env python3
"""Vectors for the classifier alone: random tensors, exact ties on every boundary and u = v = 0."""
import argparse
import random
import sys

from reference import boundaries, classify

DIRECTION_LATENCY = 2
LEVEL_LATENCY = 3


def tensors(generator, directions, count):
    for _ in range(count):
        kind = generator.random()
        if kind < 0.2:
            yield 0, 0, generator.randrange(2269)
        elif kind < 0.5:
            cosine, sine = generator.choice(boundaries(directions))
            for _ in range(100):
                step = 2 * generator.randrange(-20, 21)
                u, v = cosine * step, sine * step
                if abs(u) <= 1134 and abs(v) <= 2268:
                    break
            else:
                u = v = 0
            yield u, v, min(2268, abs(u) + generator.randrange(1200))
        else:
            u = generator.randrange(-1134, 1135)
            v = 2 * generator.randrange(-1134, 1135)
            yield u, v, min(2268, abs(u) + generator.randrange(1200))


def write(arguments):
    generator = random.Random(arguments.seed)
    thresholds = [16, 32, 48]
    with open(arguments.vectors, "w") as vectors, open(arguments.expected, "w") as expected:
        pixels = list(tensors(generator, arguments.directions, 2 * arguments.count))
        for index in range(arguments.count):
            marker = int(index % 37 == 0)
            if marker:
                thresholds = [generator.randrange(128) for _ in range(3)]
            word = marker
            for t in reversed(thresholds):
                word = (word << 7) | t
            pair = pixels[2 * index:2 * index + 2]
            for shift, position in ((12, 2), (13, 1), (12, 0)):
                for lane in (1, 0):
                    word = (word << shift) | (pair[lane][position] & ((1 << shift) - 1))
            vectors.write(f"{word:024x}\n")
            results = [classify(u, v, s, thresholds, arguments.directions) for u, v, s in pair]
            expected.write(f"{results[0][0]} {results[1][0]} {results[0][1]} {results[1][1]}\n")


def check(arguments):
    expected = [line.split() for line in open(arguments.expected)]
    results = [line.split() for line in open(arguments.results)]
    misses = 0
    for index, want in enumerate(expected):
        got_direction = results[index + DIRECTION_LATENCY][:2] if index + DIRECTION_LATENCY < len(results) else None
        got_level = results[index + LEVEL_LATENCY][2:] if index + LEVEL_LATENCY < len(results) else None
        if got_direction != want[:2] or got_level != want[2:]:
            misses += 1
            if misses <= 10:
                print(f"vector {index}: expected {want} got {got_direction} {got_level}")
    print(f"{len(expected)} vectors, {misses} mismatches")
    return 1 if misses or not expected else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("write", "check"))
    parser.add_argument("--directions", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--vectors")
    parser.add_argument("--expected", required=True)
    parser.add_argument("--results")
    arguments = parser.parse_args()
    if arguments.action == "write":
        write(arguments)
        return 0
    return check(arguments)


if __name__ == "__main__":
    sys.exit(main())
