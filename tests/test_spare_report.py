# =============================================================================
# test_spare_report.py : spare report on the placed design and bad copies
# =============================================================================

import contextlib
import io
import math
import os
import re
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan  # noqa: E402
import spare_report  # noqa: E402

SPARE_DEF = os.environ.get("SPARE_DEF", os.path.join(ROOT, "build/layout/05_detail.def"))
SPARE_START = os.environ.get("SPARE_START", os.path.join(ROOT, "build/layout/04_spare.def"))
NETLIST = os.environ.get("NETLIST", os.path.join(ROOT, "build/synth/band_compressor.v"))
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")


def failed_rules(def_text, start=SPARE_START):
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "placed.def")
        with open(def_path, "w") as handle:
            handle.write(def_text)
        with contextlib.redirect_stdout(io.StringIO()):
            results = spare_report.report(def_path, NETLIST, SETTINGS, start)
        return {name for name, ok, _ in results if not ok}


def without_components(text, pattern):
    """The DEF without the components whose names match, and its count fixed."""
    lines = [line for line in text.split("\n") if not re.match(r"^ *- (%s) sg13g2_" % pattern, line)]
    removed = len(text.split("\n")) - len(lines)
    result = "\n".join(lines)
    count = int(re.search(r"^COMPONENTS (\d+) ;", result, re.M).group(1))
    return re.sub(r"^COMPONENTS \d+ ;", "COMPONENTS %d ;" % (count - removed), result, count=1, flags=re.M), removed


class SpareReport(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        # A missing layout is a failure, not a skip.
        with open(SPARE_DEF) as handle:
            cls.text = handle.read()

    def component_line(self, pattern):
        match = re.search(r"^ *- %s .*$" % pattern, self.text, re.M)
        self.assertIsNotNone(match, pattern)
        return match.group(0)

    def test_placed_design_passes(self):
        self.assertEqual(failed_rules(self.text), set())

    def test_group_removed(self):
        # The group whose loss leaves a register farthest from the others
        settings = check_floorplan.read_settings(SETTINGS)
        lefs = [settings["kit_platform"] + "/lef/sg13g2_stdcell.lef"]
        sizes, _ = check_floorplan.read_lef_sizes(lefs)
        design = check_floorplan.read_def(SPARE_DEF)
        groups = spare_report.spare_groups(design["components"])
        spares = {name for members in groups.values() for _, name in members}
        registers = spare_report.core_registers(design, sizes, spare_report.read_lef_pins(lefs),
                                                settings["spare_clock"], spares)
        centres = spare_report.group_centres(design, sizes, groups)

        def farthest_without(group):
            others = [centre for other, centre in centres.items() if other != group]
            return max(min(math.hypot(x - cx, y - cy) for cx, cy in others) for x, y in registers)

        group = max(centres, key=farthest_without)
        self.assertGreater(farthest_without(group), float(settings["spare_limit"]))
        bad, removed = without_components(self.text, r"spare_g%02d_\w+" % group)
        self.assertEqual(removed, len(groups[group]))
        self.assertIn("register reach", failed_rules(bad, start=None))

    def test_cell_missing_from_group(self):
        bad, removed = without_components(self.text, r"spare_g03_mux2_0")
        self.assertEqual(removed, 1)
        self.assertIn("group mix", failed_rules(bad, start=None))

    def test_output_connected(self):
        net = re.search(r"^ *- (spare_g05_low_0)\b.*?;", self.text, re.M | re.S)
        self.assertIsNotNone(net)
        bad = self.text.replace(net.group(0), net.group(0).replace(" ( spare_g05_", " ( spare_g05_inv_0 Y ) ( spare_g05_", 1))
        self.assertNotEqual(bad, self.text)
        self.assertIn("outputs open", failed_rules(bad))

    def test_input_untied(self):
        line = re.search(r" \( spare_g07_flop_1 RESET_B \)", self.text)
        self.assertIsNotNone(line)
        bad = self.text.replace(line.group(0), "", 1)
        self.assertIn("inputs tied", failed_rules(bad))

    def test_spare_not_fixed(self):
        line = self.component_line(r"spare_g10_nand2_1 sg13g2_\w+")
        bad = self.text.replace(line, line.replace("+ FIXED", "+ PLACED"))
        self.assertNotEqual(bad, self.text)
        self.assertEqual(failed_rules(bad, start=None), {"spares fixed"})

    def test_spare_moved(self):
        line = self.component_line(r"spare_g12_xor2_0 sg13g2_\w+")
        bad = self.text.replace(line, re.sub(r"\( (\d+) ", lambda m: "( %d " % (int(m.group(1)) + 480), line))
        self.assertNotEqual(bad, self.text)
        self.assertIn("spares unmoved", failed_rules(bad))


if __name__ == "__main__":
    unittest.main()
