#!/usr/bin/env python3
# =============================================================================
# input_rate.py : cycle estimate of the sustained input rate
# =============================================================================

import argparse
import collections
import sys

import band_model
import cases

PIPELINE_SLOTS = 9
QUEUE_ENTRIES  = 32
WORD_BITS      = 32


class TimedModel(band_model.BandModel):
    """Model that notes, for every token, the pixel word that gave it and
    its length in bits, padding of the plane's last word included."""

    def reset(self):
        super().reset()
        self.token_bits = []

    def _emit(self, token):
        before = WORD_BITS * len(self.output) + self.bit_count
        super()._emit(token)
        after = WORD_BITS * len(self.output) + self.bit_count
        self.token_bits.append((self.pixel_words - 1, after - before))


def token_lists(transfers, history_rows=band_model.HISTORY_SLOTS):
    model = TimedModel(cases.SYMBOLS, history_rows=history_rows)
    model.run(transfers)
    tokens = [[] for _ in range(model.pixel_words)]
    for word, bits in model.token_bits:
        tokens[word].append(bits)
    return tokens


def estimate(tokens):
    """Pixel words a cycle from the first word taken to the last, with the
    receiver always ready.

    A word enters when the token queue's free entries exceed twice the words
    in flight, and its tokens reach the queue nine cycles later. The coder
    takes one token a cycle through two registers, and the packer takes one
    code a cycle while it holds fewer than 32 bits after the word it sends.
    """
    queue = collections.deque()
    arriving = collections.deque()
    taken = collections.deque()
    lookup = None
    assembly = None
    fill = 0
    next_word = 0
    first_cycle = None
    last_cycle = None
    cycle = 0

    while next_word < len(tokens) or arriving or queue or lookup or assembly:

        # Packer and coder
        if fill >= WORD_BITS:
            fill -= WORD_BITS
        if assembly is not None and fill < WORD_BITS:
            fill += assembly
            assembly = None
        if lookup is not None and assembly is None:
            assembly, lookup = lookup, None
        if queue and lookup is None:
            lookup = queue.popleft()

        # Tokens of the words that reach the queue
        while arriving and arriving[0][0] <= cycle:
            queue.extend(arriving.popleft()[1])

        # Input stage
        while taken and taken[0] <= cycle - PIPELINE_SLOTS:
            taken.popleft()
        free = QUEUE_ENTRIES - len(queue)
        if next_word < len(tokens) and free > 2 * len(taken):
            arriving.append((cycle + PIPELINE_SLOTS, tokens[next_word]))
            taken.append(cycle)
            next_word += 1
            if first_cycle is None:
                first_cycle = cycle
            last_cycle = cycle
        cycle += 1

    return len(tokens) / (last_cycle - first_cycle + 1)


def main():
    parser = argparse.ArgumentParser(description="Estimate the input rate of cases.")
    parser.add_argument("names", nargs="*", default=["halftone", "rows32_halftone"])
    arguments = parser.parse_args()

    print(f"{'Case':16s} {'rows':>4s} {'pixel words':>11s} {'words a cycle':>13s}")
    for name in arguments.names:
        path = cases.CASE_DIRECTORY / f"{name}.in.hex"
        transfers = [band_model.entry_transfer(entry)
                     for entry in cases.read_entries(path)]
        rows = cases.history_rows(name)
        tokens = token_lists(transfers, rows)
        print(f"{name:16s} {rows:4d} {len(tokens):11d} {estimate(tokens):13.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
