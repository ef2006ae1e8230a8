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

    # One row stretched 2% of the core width to the east
    def test_widened_core(self):
        rows = re.findall(r"^ROW (\S+) (\S+) (\d+) (\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", self.text, re.M)
        right = max(int(x) + int(columns) * int(step) for _, _, x, _, _, columns, step in rows)
        left = min(int(x) for _, _, x, _, _, _, _ in rows)
        name, site, _, y, orientation, _, step = rows[0]
        extra = (right - left) // 50 // int(step)
        row = "ROW ROW_WIDE %s %d %s %s DO %d BY 1 STEP %s 0 ;\n" % (site, right, y, orientation, extra, step)
        bad = self.text.replace("\nCOMPONENTS", "\n" + row + "COMPONENTS", 1)
        status, report = run_check(bad)
        self.assertEqual(status, 1, report)
        self.assertRegex(report, r"aspect .* FAIL")


if __name__ == "__main__":
    unittest.main()
