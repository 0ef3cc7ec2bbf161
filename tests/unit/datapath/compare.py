#!/usr/bin/env python3
"""Compares the pairs written by the testbench with the expected ones, line by line."""
import sys


def main():
    expected = open(sys.argv[1]).read().split("\n")[:-1]
    actual = open(sys.argv[2]).read().split("\n")[:-1]
    misses = 0
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            misses += 1
            if misses <= 10:
                print(f"pair {index}: expected {want} got {got}")
    if len(expected) != len(actual):
        print(f"expected {len(expected)} pairs, got {len(actual)}")
        misses += 1
    print(f"{len(actual)} pairs, {misses} mismatches")
    return 1 if misses or not expected else 0


if __name__ == "__main__":
    sys.exit(main())
