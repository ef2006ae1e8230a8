# =============================================================================
# test_outline_check.py : outline check on the final design and bad copies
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
import outline_check  # noqa: E402

FINAL_DEF = os.environ.get("FINAL_DEF", os.path.join(ROOT, "build/layout/final.def"))
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")


def run_check(def_text):
    report = io.StringIO()
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "final.def")
        with open(def_path, "w") as handle:
            handle.write(def_text)
        with contextlib.redirect_stdout(report):
            status = outline_check.check(def_path, SETTINGS)
    return status, report.getvalue()


class OutlineCheck(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        # Everything after the components is left out of the copies.
        text = []
        with open(FINAL_DEF) as handle:
            for line in handle:
                text.append(line)
                if line.startswith("END COMPONENTS"):
                    break
        cls.text = "".join(text) + "END DESIGN\n"

    def test_final_design_passes(self):
        status, report = run_check(self.text)
        self.assertEqual(status, 0, report)

    # Die and rows turned by 90 degrees keep the ratio but put the long side
    # north-south.
    def test_rotated_die(self):
        def turn_die(match):
            x0, y0, x1, y1 = match.groups()
            return "DIEAREA ( %s %s ) ( %s %s )" % (y0, x0, y1, x1)

        def turn_row(match):
            name, site, x, y, columns, step = match.groups()
            return "ROW %s %s %s %s W DO 1 BY %s STEP 0 %s" % (name, site, y, x, columns, step)

        bad = re.sub(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", turn_die, self.text)
        bad, count = re.subn(r"ROW (\S+) (\S+) (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", turn_row, bad)
        self.assertGreater(count, 0)
        status, report = run_check(bad)
        self.assertEqual(status, 1, report)
        self.assertRegex(report, r"long side\s+north-south\s+FAIL")
        self.assertRegex(report, r"aspect .* pass")

    # The die stretched by 0.1% to the east, the core left as it is
    def test_widened_die(self):
        def widen(match):
            x0, y0, x1, y1 = (int(value) for value in match.groups())
            return "DIEAREA ( %d %d ) ( %d %d )" % (x0, y0, x1 + (x1 - x0) // 1000, y1)

        bad, count = re.subn(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", widen, self.text)
        self.assertEqual(count, 1)
        status, report = run_check(bad)
        self.assertEqual(status, 1, report)
        self.assertRegex(report, r"aspect .* FAIL")

    # A product with a window for its final utilization fails when a tenth
    # of its cells' area is gone; one without a window reports it only.
    def test_utilization_window(self):
        settings = outline_check.read_settings(SETTINGS)
        components = re.findall(r"^\s*- (\S+) (sg13g2_\S+)", self.text, re.M)
        cells = [name for name, master in components if master not in settings.get("route_fill_cells", [])]
        removed = set(cells[::10])
        lines = [line for line in self.text.split("\n")
                 if not (re.match(r"^\s*- (\S+) ", line) and re.match(r"^\s*- (\S+) ", line).group(1) in removed)]
        status, report = run_check("\n".join(lines))
        if settings.get("floorplan_final_window"):
            self.assertEqual(status, 1, report)
            self.assertRegex(report, r"utilization .* window .* FAIL")
        else:
            self.assertEqual(status, 0, report)
            self.assertRegex(report, r"utilization .* reported only")


if __name__ == "__main__":
    unittest.main()
