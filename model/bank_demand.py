#!/usr/bin/env python3
# =============================================================================
# bank_demand.py : history bank demand of the screen streams
# =============================================================================

import argparse
import sys

BANKS = 8
PORTS = 2
HISTORY_ROWS = 16
SHIFTS = range(-256, 256)


def read_step(shift):
    """Column step of the word a stream reads: the leading word when the
    shift is not a whole word, otherwise the trailing word."""
    return (shift + 31) >> 5


def bank_accesses(period, shift0, shift1, row=0, column=0,
                  history_rows=HISTORY_ROWS):
    """Accesses per bank for one match word, after merging equal reads."""
    accesses = [0] * BANKS
    accesses[(column + row) % BANKS] += 1
    source = row - period
    addresses = set()
    for shift in (shift0, shift1):
        read_column = column + read_step(shift)
        addresses.add(((read_column + source) % BANKS,
                       (source % history_rows) * 32 + read_column // 8))
    for bank, _ in addresses:
        accesses[bank] += 1
    return accesses


def screen_loss(period, shift0, shift1, history_rows=HISTORY_ROWS):
    """True when a screen stream loses its read on every word. The bank of
    every access moves with the column, so one word decides for all."""
    accesses = bank_accesses(period, shift0, shift1, history_rows=history_rows)
    return max(accesses) > PORTS


def survey(history_rows=HISTORY_ROWS):
    steps = {}
    for shift in SHIFTS:
        steps.setdefault(read_step(shift), []).append(shift)
    rows = []
    for period in range(1, history_rows):
        lossy = []
        merged = 0
        for step0, shifts0 in steps.items():
            for step1, shifts1 in steps.items():
                pairs = len(shifts0) * len(shifts1)
                if step0 == step1:
                    merged += pairs
                if screen_loss(period, shifts0[0], shifts1[0], history_rows):
                    lossy.append((step0, step1, pairs))
        rows.append((period, merged, lossy))
    return rows


def main():
    parser = argparse.ArgumentParser(description="Survey the screen streams' bank demand.")
    parser.add_argument("--rows", type=int, default=HISTORY_ROWS, choices=(16, 32),
                        help="history rows of the product")
    arguments = parser.parse_args()

    rows = survey(arguments.rows)
    total = len(SHIFTS) ** 2
    print(f"Screen stream reads against the history write, {total} shift pairs "
          f"per period")
    print()
    print(f"{'PY':>3} {'merged':>8} {'lossy':>7}  steps of lossy pairs (S0, S1)")
    for period, merged, lossy in rows:
        count = sum(pairs for _, _, pairs in lossy)
        steps = " ".join(f"({step0:+d},{step1:+d})" for step0, step1, _ in lossy)
        print(f"{period:3d} {merged:8d} {count:7d}  {steps or '-'}")
    print()
    print("A lossy pair reads two addresses in the bank that the word's own "
          "write takes. The screen stream later in priority order then loses "
          "its read on every word whose two reads lie inside the row.")
    return 0


if __name__ == "__main__":
    sys.exit(main())
