# =============================================================================
# test_pin_order.py : pin comparison on a product's layout and bad copies
# =============================================================================

import contextlib
import io
import os
import re
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import pin_order  # noqa: E402

PIN_DEF = os.environ.get("PIN_DEF", os.path.join(ROOT, "build/compact/layout/05_detail.def"))
PIN_REFERENCE = os.environ.get("PIN_REFERENCE", os.path.join(ROOT, "tests/views/band_compressor_1_4_lef.json"))


def run_compare(def_text):
    report = io.StringIO()
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "pins.def")
        with open(def_path, "w") as handle:
            handle.write(def_text)
        with contextlib.redirect_stdout(report):
            sys.argv = ["pin_order.py", PIN_REFERENCE, def_path]
            status = pin_order.main()
    return status, report.getvalue()


def place_of(text, name):
    match = re.search(r"- %s \+ NET .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)" % re.escape(name), text, re.S)
    return int(match.group(1)), int(match.group(2))


def move(text, name, x, y):
    pattern = r"(- %s \+ NET .*?\+ (?:FIXED|PLACED) \( )-?\d+ -?\d+( \))" % re.escape(name)
    return re.sub(pattern, lambda m: "%s%d %d%s" % (m.group(1), x, y, m.group(2)), text, count=1, flags=re.S)


class PinOrder(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        # Only the header and the pins are kept in the copies.
        with open(PIN_DEF) as handle:
            text = handle.read()
        cls.text = text[:text.index("END PINS")] + "END PINS\nEND DESIGN\n"
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        cls.die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        cls.half = round(0.36 * units)

    def test_layout_passes(self):
        status, report = run_compare(self.text)
        self.assertEqual(status, 0, report)
        self.assertIn("PIN ORDER PASS: 372 of 372", report)

    def test_pin_on_another_edge_fails(self):
        _, y = place_of(self.text, "clk")
        status, report = run_compare(move(self.text, "clk", self.die[2] - self.half, y))
        self.assertEqual(status, 1, report)
        self.assertIn("clk on the east edge, west in the reference", report)

    def test_swapped_pins_fail(self):
        first = place_of(self.text, "clk")
        second = place_of(self.text, "pix_valid")
        text = move(move(self.text, "clk", *second), "pix_valid", *first)
        status, report = run_compare(text)
        self.assertEqual(status, 1, report)
        self.assertIn("west edge out of order", report)

    def test_missing_pin_fails(self):
        text = re.sub(r"    - tdo \+ NET .*?;\n", "", self.text, count=1, flags=re.S)
        status, report = run_compare(text)
        self.assertEqual(status, 1, report)
        self.assertIn("tdo missing", report)


if __name__ == "__main__":
    unittest.main()
