#!/usr/bin/env python3
# =============================================================================
# report.py : token, read and ratio figures of one case
# =============================================================================

import argparse
import pathlib
import sys

import band_model
import cases
import input_rate


def main():
    parser = argparse.ArgumentParser(description="Run one case through the model.")
    parser.add_argument("name", nargs="?", default="halftone")
    parser.add_argument("--trace", type=pathlib.Path,
                        help="write a line for every pixel word to this file")
    arguments = parser.parse_args()

    path = cases.CASE_DIRECTORY / f"{arguments.name}.in.hex"
    transfers = [band_model.entry_transfer(entry)
                 for entry in cases.read_entries(path)]
    trace = arguments.trace.open("w") if arguments.trace else None
    rows = cases.history_rows(arguments.name)
    model = band_model.BandModel(cases.SYMBOLS, trace=trace, history_rows=rows)
    output = model.run(transfers)
    if trace:
        trace.close()
    summary = model.summary()

    print(f"Case {arguments.name} at {rows} history rows: {len(transfers)} input words, "
          f"{summary['pixel_words']} pixel words, "
          f"{summary['match_words']} match words")
    print()
    print(f"{'Token':10s} {'count':>7s}")
    for kind in band_model.TOKEN_KINDS:
        print(f"{kind:10s} {summary['tokens'][kind]:7d}")
    print(f"{'per word':10s} {sum(summary['tokens'].values()) / summary['pixel_words']:7.3f}")
    print()
    print(f"{'Stream':8s} {'reads':>7s} {'merged':>7s} {'lost':>7s}")
    for stream in range(band_model.STREAMS):
        print(f"{stream:<8d} {summary['reads_requested'][stream]:7d} "
              f"{summary['reads_merged'][stream]:7d} "
              f"{summary['lost_reads'][stream]:7d}")
    print()
    pixels = summary["pixel_words"]
    reads, writes = model.history_accesses()
    print(f"{'History':8s} {'accesses':>8s} {'per pixel word':>15s}")
    print(f"{'reads':8s} {reads:8d} {reads / pixels:15.3f}")
    print(f"{'writes':8s} {writes:8d} {writes / pixels:15.3f}")
    print()
    rate = input_rate.estimate(input_rate.token_lists(transfers, rows))
    print(f"Output words       {len(output)}")
    print(f"Compression ratio  {pixels / len(output):.2f}")
    print(f"Input rate         {rate:.3f} words a cycle (estimate)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
