# =============================================================================
# test_check_floorplan.py : floorplan check on the placed design and bad copies
# =============================================================================

import os
import re
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_floorplan  # noqa: E402

PLACED_DEF = os.environ.get("PLACED_DEF", os.path.join(ROOT, "build/layout/05_detail.def"))
SETTINGS = os.path.join(ROOT, "flow/settings.tcl")


def failed_rules(def_text, settings_text=None):
    with tempfile.TemporaryDirectory() as folder:
        def_path = os.path.join(folder, "placed.def")
        with open(def_path, "w") as handle:
            handle.write(def_text)
        settings_path = SETTINGS
        if settings_text is not None:
            settings_path = os.path.join(folder, "settings.tcl")
            with open(settings_path, "w") as handle:
                handle.write(settings_text)
        return {name for name, ok, _ in check_floorplan.check(def_path, settings_path) if not ok}


class FloorplanCheck(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        # A missing placement is a failure, not a skip.
        with open(PLACED_DEF) as handle:
            cls.text = handle.read()
        with open(SETTINGS) as handle:
            cls.settings = handle.read()

    def component_line(self, pattern):
        match = re.search(r"^ *- %s .*$" % pattern, self.text, re.M)
        self.assertIsNotNone(match, pattern)
        return match.group(0)

    def test_placed_design_passes(self):
        self.assertEqual(failed_rules(self.text), set())

    def test_turned_macro(self):
        history = check_floorplan.read_settings(SETTINGS)["macro_history"]
        line = self.component_line(r"\S+ %s\S*" % re.escape(history))
        bad = self.text.replace(line, re.sub(r"\) (N|FS) ", ") W ", line))
        self.assertIn("macro orientation", failed_rules(bad))

    def test_macro_without_halo(self):
        line = self.component_line(r"\S+ RM_IHPSG13_2P_512x16\S+")
        bad = self.text.replace(line, re.sub(r" \+ HALO [\d ]+", "", line))
        self.assertIn("macro halo", failed_rules(bad))

    def test_cell_in_corridor(self):
        line = self.component_line(r"_\d+_ sg13g2_\w+ \+ PLACED")
        bad = self.text.replace(line, re.sub(r"\( \d+ \d+ \)", "( 40000 900000 )", line))
        self.assertIn("video corridor", failed_rules(bad))

    def test_cell_in_halo(self):
        line = self.component_line(r"_\d+_ sg13g2_\w+ \+ PLACED")
        bad = self.text.replace(line, re.sub(r"\( \d+ \d+ \)", "( 1300000 1000000 )", line))
        self.assertIn("macro keep-out", failed_rules(bad))

    def test_output_pin_on_west_edge(self):
        block = re.search(r"- cmp_tdata\[0\] \+ NET.*?;", self.text, re.S).group(0)
        bad = self.text.replace(block, re.sub(r"(PLACED|FIXED) \( \d+ ", r"\1 ( 0 ", block))
        self.assertNotEqual(bad, self.text)
        self.assertIn("pin sides", failed_rules(bad))

    def test_pin_moved_along_its_edge(self):
        # One track along the same edge keeps the side and leaves the frozen place.
        block = re.search(r"- clk \+ NET.*?;", self.text, re.S).group(0)
        bad = self.text.replace(block, re.sub(r"(PLACED|FIXED) \( (\d+) (\d+) \)",
                                              lambda m: "%s ( %s %d )" % (m.group(1), m.group(2), int(m.group(3)) + 420),
                                              block))
        self.assertNotEqual(bad, self.text)
        self.assertEqual(failed_rules(bad), {"frozen pins"})

    def test_plain_flop(self):
        line = self.component_line(r"\S*u_output_fifo\S* sg13g2_sdfrbpq_1")
        bad = self.text.replace(line, line.replace("sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_1"))
        self.assertIn("scan flops", failed_rules(bad))

    def chains(self):
        settings = check_floorplan.read_settings(SETTINGS)
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, "placed.def")
            with open(def_path, "w") as handle:
                handle.write(self.text)
            chains, _ = check_floorplan.trace_chains(check_floorplan.read_def(def_path), settings)
        return chains

    def scan_data(self, name):
        return "( %s SCD )" % re.sub(r"([\[\]])", r"\\\1", name)

    def test_broken_chain(self):
        member = self.chains()[2][100]
        self.assertIn(self.scan_data(member), self.text)
        bad = self.text.replace(self.scan_data(member), "")
        self.assertIn("scan chains", failed_rules(bad))

    def test_unbalanced_chains(self):
        # One flop leaves the shortest chain for the longest, which then has
        # two more.
        chains = self.chains()
        shortest = min(chains, key=lambda index: len(chains[index]))
        longest = max(chains, key=lambda index: len(chains[index]) - (index == shortest))
        moved = self.scan_data(chains[shortest][10])
        after = self.scan_data(chains[shortest][11])
        into = self.scan_data(chains[longest][400])
        bad = self.text.replace(moved, "\0moved").replace(after, "\0after").replace(into, "\0into")
        bad = bad.replace("\0moved", after).replace("\0after", into).replace("\0into", moved)
        failed = failed_rules(bad)
        self.assertIn("scan chain lengths", failed)
        self.assertNotIn("scan chains", failed)
        self.assertNotIn("scan flops in chains", failed)

    def test_signals_above_metal5(self):
        bad = re.sub(r"^set place_signal_layers .*$", "set place_signal_layers {Metal2 TopMetal1}",
                     self.settings, flags=re.M)
        self.assertIn("signal layers", failed_rules(self.text, bad))

    def test_grid_on_top_metal2(self):
        bad = re.sub(r"^set grid_strap_layer .*$", "set grid_strap_layer TopMetal2", self.settings, flags=re.M)
        self.assertIn("grid layers", failed_rules(self.text, bad))


if __name__ == "__main__":
    unittest.main()
