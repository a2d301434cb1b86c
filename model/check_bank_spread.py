#!/usr/bin/env python3
"""Events per counter bank for bursts of superpixel and bin patterns."""

import argparse
import sys
from collections import Counter
from fractions import Fraction

from tofh_model import BANK_COUNT, bank_of


def plain_bank(bin_number, sx, sy):
    return (bin_number ^ sx ^ sy) & 7


HASHES = {"rotated": bank_of, "plain": plain_bank}


# Patterns, each a list of bursts of (bin, sx, sy)

def point_sources():
    return [[(b, sx, sy) for b in range(32)] for sx in range(16) for sy in range(16)]


def mass_peaks():
    return [[(b, sx, sy) for sx in range(16) for sy in range(16)] for b in range(32)]


def blocks(width, height):
    bursts = []
    for b in range(32):
        for x0 in range(17 - width):
            for y0 in range(17 - height):
                bursts.append([(b, x0 + i, y0 + j) for i in range(width) for j in range(height)])
    return bursts


def diagonals():
    bursts = []
    for b in range(32):
        bursts.append([(b, s, s) for s in range(16)])
        bursts.append([(b, 15 - s, s) for s in range(16)])
    return bursts


def spread(bursts, bank):
    """Fewest banks reached by one burst, and the largest share of a burst in one bank."""
    fewest = BANK_COUNT
    worst = Fraction(0)
    for burst in bursts:
        per_bank = Counter(bank(*event) for event in burst)
        fewest = min(fewest, len(per_bank))
        worst = max(worst, Fraction(max(per_bank.values()), len(burst)))
    return fewest, worst


# Claims of the interface specification, as (fewest banks, largest share) at least and at most
EVEN = (BANK_COUNT, Fraction(1, BANK_COUNT))

CASES = [
    ("point source", point_sources, EVEN),
    ("mass peak", mass_peaks, EVEN),
    ("block 4x4", lambda: blocks(4, 4), (BANK_COUNT, None)),
    ("diagonal", diagonals, (4, None)),
    ("block 2x2", lambda: blocks(2, 2), None),
    ("row of 2", lambda: blocks(2, 1), None),
    ("row of 4", lambda: blocks(4, 1), None),
    ("row of 8", lambda: blocks(8, 1), None),
    ("row of 16", lambda: blocks(16, 1), None),
    ("column of 2", lambda: blocks(1, 2), None),
    ("column of 4", lambda: blocks(1, 4), None),
    ("column of 8", lambda: blocks(1, 8), None),
    ("column of 16", lambda: blocks(1, 16), None),
]


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--hash", choices=sorted(HASHES), default="rotated",
                        help="rotated is the counter hash of the specification, plain is bin ^ sx ^ sy")
    options = parser.parse_args(arguments)
    bank = HASHES[options.hash]

    print(f"hash {options.hash}")
    print(f"{'case':14} {'bursts':>6} {'events':>6} {'banks':>5} {'share':>6}  claim")
    failed = []
    for name, pattern, claim in CASES:
        bursts = pattern()
        fewest, worst = spread(bursts, bank)

        verdict = ""
        if claim is not None:
            least_banks, largest_share = claim
            holds = fewest >= least_banks and (largest_share is None or worst <= largest_share)
            wanted = f"banks >= {least_banks}"
            if largest_share is not None:
                wanted += f", share <= {largest_share}"
            verdict = f"{wanted}: {'holds' if holds else 'FAILS'}"
            if not holds:
                failed.append(name)

        print(f"{name:14} {len(bursts):6} {len(bursts[0]):6} {fewest:5} {str(worst):>6}  {verdict}")

    if failed:
        print(f"claims failed: {', '.join(failed)}")
        return 1
    print("every claim holds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
