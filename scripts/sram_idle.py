#!/usr/bin/env python3
# =============================================================================
# sram_idle.py : memory enables held low through the idle window
# =============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import enable_activity  # noqa: E402
import power_ratios  # noqa: E402

PORT_A_PINS = ("A_MEN", "A_BIST_MEN")
PORT_B_PINS = ("B_MEN", "B_BIST_MEN")


def pin_state(net, duration, nets):
    """Returns (low, text) for one enable pin over the window."""
    if net in ("1'b0", "1'h0"):
        return True, "tied low"
    if net in ("1'b1", "1'h1"):
        return False, "tied high"
    if net not in nets:
        return False, "no activity"
    t0, t1, tx, tc = nets[net]
    text = f"T0 {t0 / 1000:.1f} ns, T1 {t1 / 1000:.1f} ns, TX {tx / 1000:.1f} ns, {tc} toggles"
    return t0 == duration and t1 == 0 and tx == 0 and tc == 0, text


def main():
    parser = argparse.ArgumentParser(description="SRAM enables in the idle window")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--activity", required=True, help="activity of the idle window")
    arguments = parser.parse_args()

    duration, nets = power_ratios.read_saif(arguments.activity)
    macros = [(cell, power_ratios.plain(name), pins)
              for cell, name, pins in enable_activity.read_instances(arguments.netlist)
              if cell.startswith("RM_")]
    if not macros:
        sys.exit(f"{arguments.netlist}: no SRAM macro")

    print(f"NOTE idle window of {duration / 1000:.1f} ns, {len(macros)} macros")
    failed = 0
    checked = 0
    for cell, name, pins in sorted(macros, key=lambda macro: macro[1]):
        enable_pins = PORT_A_PINS + (PORT_B_PINS if "_2P_" in cell else ())
        for pin in enable_pins:
            checked += 1
            if pin in pins:
                net = power_ratios.plain(pins[pin])
                low, text = pin_state(net, duration, nets)
            else:
                net, low, text = "-", False, "not connected"
            if not low:
                failed += 1
                print(f"FAIL {name}/{pin} on {net}: {text}")

    print(f"FIGURE sram_enable_pins {checked}")
    print(f"FIGURE sram_enables_active_in_idle {failed}")
    if failed:
        print("SRAM IDLE FAIL")
        sys.exit(1)
    print("SRAM IDLE PASS")


if __name__ == "__main__":
    main()
